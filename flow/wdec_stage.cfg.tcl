# ============================================================================
# wdec_stage.cfg.tcl  Stage partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization     0.53
set utilization_tolerance  0.02
set core_margin            {2.16 2.16 1.08 1.08}
set outline_from           ""

# Area reserved on top of the synthesized netlist. Flip-flops grow by their
# scan twins' area exactly. Each SRAM signal input gets five hold buffers,
# since the macro needs about 55 ps of hold at every corner. The clock tree
# and timing repair get a tenth of the cell area, which holds only while
# timing is met after placement.
set tree_repair_allowance  0.10
set hold_buffers_per_input 5
set hold_buffer_cell       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro row along the south core edge, west to east, as lane and orientation.
# MY turns the pin edge east, so each pair faces its pin channel. Pairs stand
# back to back at least the M4 wide-metal spacing apart, since both macros
# obstruct M4 up to their edges.
set macro_master           fakeram_256x128
set macro_row              {{0 MY} {1 R0} {2 MY} {3 R0}}
set channel_width          14.0
set macro_spacing          0.072
set macro_keepout          1.08
set channel_max_density    35

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each row: edge, anchor, ordered ports (bus, bus[low:high] or scalar).
# Anchors: sum_band (shared partial-sum heights), channel:N, centre,
# before_middle, middle and after_middle of the edge.
set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set pin_pitch_vertical     0.192
set pin_pitch_horizontal   0.288
set pin_plan {
  {west  sum_band      {sum_in}}
  {east  sum_band      {sum_out sum_valid}}
  {north channel:0     {code[0:15]}}
  {north channel:1     {code[16:31]}}
  {north before_middle {wr_data[0:63] wr_addr wr_en code_valid}}
  {north middle        {clk}}
  {north after_middle  {stall rst_n wr_data[64:127]}}
  {south channel:0     {scan_en scan_in[0] scan_out[0]}}
  {south channel:1     {scan_in[1] scan_out[1]}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port       scan_en

# Chains of each clock, by the index of their scan_in and scan_out bits.
# A clock's registers are shared evenly among its chains.
set scan_chains            {clk {0 1}}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_R
set tap_pitch              25.0
set routing_layers         M2-M6
set top_layer              M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.55
