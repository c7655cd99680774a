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

# The core height is fixed and the width follows from the area. At 592 rows
# (159.84 um) the four stages and the scale partition make a die of about
# 5:2 with the top's strip, and the logic band above the macros still takes
# the 513 partial-sum pins at 0.144 um.
set core_rows              592

# Area reserved on top of the synthesized netlist. Flip-flops grow by their
# scan twins' area exactly. The routed stage of the first outline grew by 10%
# over the scan netlist, of which 6 points were hold buffers behind input
# ports whose minimum input delay was 0 ps. With the budgets of the drivers'
# clock-to-output, the tree, repair and the SRAM inputs' hold buffers take
# about 5%, and one hold buffer an SRAM input is reserved.
set tree_repair_allowance  0.05
set hold_buffers_per_input 1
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

# M6 supply pins, width and pitch. The top's drop analysis draws the
# partition's whole current at one node of these pins, and with straps of
# 0.288 um every 10.8 um most of the top's drop (2.4 of 3.4 points) lay in
# them. Straps of 0.608 um, the widest that M6 takes, every 5.4 um carry
# four times the current a micron; they block a quarter of M6's tracks.
# At an offset of 1.35 um no pair straddles the SRAMs' top edge or halo,
# where the macro grid's M5 straps could not land on them.
set supply_straps          {0.608 5.4 1.35}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.55

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup margin kept for flat timing, on top of the flow's own. In u_stage0
# the top ties sum_in to -0, so with scan_en held low every partial_q
# register loads a constant, and the router's timer counts the adder gates'
# remaining inputs as switching together. Up to 42 ps more delay at the
# mid_total registers than the stage alone reads (runs/r09).
set flat_setup_margin      25
