# ============================================================================
# wdec.cfg.tcl  Top level layout settings
# ============================================================================

set level_kind             top

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Each partition is a block, read from its abstract and from the timing view
# of the session's corner (flow/views.tcl).
set partitions             {wdec_stage wdec_scale}
foreach partition $partitions {
  lappend macro_lefs [file join $views_dir $partition.lef]
  lappend macro_libs [file join $views_dir $partition.$corner.lib]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die edge to core, as bottom, top, left and right. The partitions stand
# flush with the core's south and west edges. The west margin is a multiple
# of both the site (0.054) and the M5 pitch (0.048).
set core_margin            {2.16 2.16 3.024 3.0}

# Partition origins lie on the M4 and M5 pitch, so that their pins land on
# the top's tracks. Channels are the planned width, widened to that grid.
set block_grid             0.048
set block_halo             1.08
set channel_width          10.0
set channel_limit          12.0

# The partial sum runs from each partition's chain output to the next one's
# chain input, which fixes the order west to east.
set chain_input            sum_in
set chain_output           sum_out

# Top strip along the north edge. Its height is the larger of what the top's
# cells need at the strip utilization and what the nets that run along it
# need at the track fill. The cell area gets the scan twins and the same
# allowance for tree and repair as the partitions.
set strip_utilization      0.50
set tree_repair_allowance  0.10
set strip_track_fill       0.65
set router_adjustment      0.25
# Horizontal signal layers along the strip, with the share that the top's
# supply straps take (M6 pairs block about 0.74 um in every 10.8 um)
set strip_layers           {M4 0.0 M6 0.07}

# Fences in the strip, each as name, region type, west and east edge in
# shares of the die width, and patterns of the register names it holds. The
# ingress stands in the western third, next to the rev A pins on the west
# edge and the rev B pins on the north edge. The event counters take the
# ingress's events in the same cycle, and the register file's held data
# feeds their next state, so both stand with it. The issue multiplexers
# feed the first rank of every skew line within the cycle, so that rank
# stands there too and the lines carry the codes east register to register.
# The database escapes brackets that are no bus index.
set strip_fences {
  {ingress INCLUSIVE 0.00 0.33 {
    {^u_ingress\.}
    {^u_core_regs\.}
    {^u_regfile\.}
    {^u_code_skew\.(code_[0-9]+|valid_[0-9]+|scale_line)\\?\[0\\?\]}
  }}
}

# stall_mid is fenced near the middle of the die, at the south edge of the
# strip, next to the partitions' stall pins.
set stall_pin              stall
set stall_fence            {8.64 2.70}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each row: edge, anchor, layer, pitch and ordered ports. Anchors: strip
# (centred on the strip's height), middle of the edge, channel:N (mouth of
# the channel east of the Nth partition in chain order) and partition (in
# line with the partition pin on the same net, at no pitch of its own).
# South pins that feed the top's own logic stand at channel mouths, since
# their nets run north through the channels to the strip. The register port
# takes the channel nearest the register file, at every other M5 track to
# fit. Scan ports that belong to a partition stand right under its pin.
set pin_plan {
  {west  strip      M4 0.096 {in_valid in_ready in_first in_data[0:127]}}
  {west  strip      M6 0.128 {in_data[128:255]}}
  {east  partition  M4 -     {me_data me_valid me_ready}}
  {north middle     M5 0.192 {clk}}
  {south partition  M5 -     {scan_in[3:12] scan_out[3:12]}}
  {south channel:0  M5 0.096 {cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata scan_in[0] scan_out[0]}}
  {south channel:1  M5 0.192 {rst_n scan_en scan_in[1:2] scan_out[1:2]}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port       scan_en

# Chains of each clock, by the index of their scan_in and scan_out bits.
# A clock's registers are shared evenly among its chains.
set scan_chains            {cfg_clk {0} clk {1 2}}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
# The top routes signals up to M7. M8 and M9 carry the supply mesh, fed at
# bumps on a 25 um checkerboard, each rail on every other site.
set tap_master             TAPCELL_ASAP7_75t_R
set tap_pitch              25.0
set routing_layers         M2-M7
set top_layer              M7
set supply_pin_layer       M9
set bump_pitch             25.0
set bump_pad               10.0
set bump_edge              15.0
set bump_feed_offset       4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.50
set placed_units           {u_ingress u_code_skew u_regfile u_core_regs}
