# ============================================================================
# wdec_scale.cfg.tcl  Scale partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions stand in one row and share the stage partition's height, so
# only the width is sized here, from the stage's outline record.
set target_utilization     0.58
set utilization_tolerance  0.02
set core_margin            {2.16 2.16 1.08 1.08}
set outline_from           wdec_stage

# Area reserved on top of the synthesized netlist, as for the stage
# partition. The routed partition grows by 7 to 11% over the scan netlist.
# Most of it is timing repair of me_ready's paths to the output clock gates,
# whose enables see the gates' early clock, and repair does not always
# upsize the same gates (the 398 gates took 127 um2 in one run and 278 in
# another). It holds no macro, so no SRAM hold buffers are reserved.
set tree_repair_allowance  0.07
set hold_buffers_per_input 0
set hold_buffer_cell       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master           fakeram_256x128
set macro_row              {}
set channel_width          14.0
set macro_spacing          0.072
set macro_keepout          1.08
set channel_max_density    35

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# me_ready sits in the middle of the bus, next to the output register's
# clock gates that it drives.
set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set pin_pitch_vertical     0.192
set pin_pitch_horizontal   0.288
set pin_plan {
  {west  sum_band      {sum_in}}
  {east  centre        {me_data[0:255] me_valid me_ready me_data[256:511]}}
  {north before_middle {scale sum_valid}}
  {north middle        {clk}}
  {north after_middle  {stall_req stall rst_n}}
  {south centre        {scan_en scan_in scan_out}}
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
set place_density          0.65
