# ============================================================================
# wdec.cfg.tcl  Top level layout settings
# ============================================================================

set level_kind             top

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Each partition is a block, read from its abstract and from the timing view
# of each corner that the session loads (flow/views.tcl writes one file a
# corner; @CORNER@ stands for the corner's name).
set partitions             {wdec_stage wdec_scale}
foreach partition $partitions {
  lappend macro_lefs [file join $views_dir $partition.lef]
  lappend macro_libs [file join $views_dir $partition.@CORNER@.lib]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die edge to core, as bottom, top, left and right. The partitions stand
# flush with the core's south edge. The west margin is a multiple
# of both the site (0.054) and the M5 pitch (0.048).
set core_margin            {2.16 2.16 3.024 3.0}

# Partition origins lie on the M4 and M5 pitch, so that their pins land on
# the top's tracks. Channels are the planned width, widened to that grid.
set block_grid             0.048
set block_halo             1.08
set channel_width          10.0
set channel_limit          12.0
# Columns of rows between the core's west and east edges and the outer
# partitions, each 3.24 um of rows beyond the halo. The first partition's
# partial-sum input is 512 constant bits on its west edge; with no rows
# there, their ties stood in the first channel and 1,607 nets had to run
# round the partition, which global routing could not fit.
set edge_columns           {4.32 4.32}
# Density cap in the channels during global placement, in percent. At none,
# the logic of the ingress spread down the first channel, and 1,272 nets
# crossed its edges against 630 tracks.
set channel_max_density    10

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
# Share of the strip's usable horizontal tracks that the crossing nets may
# fill. The local wiring of the strip's cells and the drops to the
# partitions' pins take the rest: at 0.65 (a 32.7 um strip) global routing
# overflowed on 7,152 gcell edges and sent about 3,400 nets down the first
# channel and back; at 0.41 (55.35 um) it overflowed on 3.
set strip_track_fill       0.40
set router_adjustment      0.25
# Horizontal signal layers along the strip, with the share that other
# shapes take: the top's supply straps on M6 (pairs block about 0.74 um in
# every 10.8 um), and the cells' own wiring on M2, taken as half.
set strip_layers           {M2 0.5 M4 0.0 M6 0.07}
# Nets whose pins lie on both sides of one vertical line across the strip,
# at the worst line (scripts/strip_crossings.tcl on the placed top). The
# partitions' north pins alone give 378, but the ingress's datapath and the
# code skew lines run along the strip as well. With the ingress unfenced
# the worst line had 950 nets, above u_stage1; with the fences below, 594,
# inside the ingress's fence.
set strip_crossing_nets    594

# Fences in the strip, each as name, region type, west and east edge, and
# patterns of the register names it holds. An edge is core_west, core_east,
# or the west or east side of a partition. The fences follow the data: the
# ingress, the register file and the event counters stand in the north-west
# corner above u_stage0, between the ingress pins of both revisions (west
# edge in rev A, western third of the north edge in rev B) and the first
# stage. Each code line of the skew stands above the stage that it feeds,
# and the group scale's line above u_scale, so that only the lines' inputs
# and the codebook writes run along the strip. Unfenced, the ingress
# settled between x = 160 and 300 um, above u_stage1 and u_stage2, and 832
# nets crossed one vertical line of the strip. A fence holds registers
# only, since the logic between them has no names of its module. The
# database escapes brackets that are no bus index.
set strip_fences {
  {ingress INCLUSIVE {core_west} {centre u_stage1} {
    {^u_ingress\.}
    {^u_core_regs\.}
    {^u_regfile\.}
  }}
  {code_line_1 INCLUSIVE {centre u_stage1} {east u_stage1} {{^u_code_skew\.code_1}}}
  {code_line_2 INCLUSIVE {west u_stage2} {east u_stage2} {{^u_code_skew\.code_2}}}
  {code_line_3 INCLUSIVE {west u_stage3} {east u_stage3} {{^u_code_skew\.code_3}}}
  {scale_line  INCLUSIVE {west u_scale}  {east u_scale}  {{^u_code_skew\.scale_line}}}
}

# stall_mid is fenced near the middle of the die, at the south edge of the
# strip, next to the partitions' stall pins.
# Rows at the foot of the strip left free of cells, above the partitions'
# north pins. Without them, global routing overflowed on 3 gcell edges at
# the pins in the middle of the second partition's north edge, where about
# 140 pins stand within 27 um and the first rows' cells take M2. With 8 rows
# (2.16 um), a placement with buffers on every port still overflowed on 2
# edges just above the band, at the east end of the same edge.
set pin_band               16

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

# The top's own M6 straps stay narrow, since M6 carries the strip's nets.
# M7 pairs stand every 5.4 um, so that each of a partition's M6 supply pins
# is crossed every 5.4 um.
set supply_straps          {0.288 10.8 5.4}
set mesh_m7_pitch          5.4
set supply_pin_layer       M9
set bump_pitch             25.0
set bump_pad               10.0
set bump_edge              15.0
set bump_feed_offset       4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Extra options of global placement, none at the top.
set place_density          0.50
set place_options          {-routability_driven}
set placed_units           {u_ingress u_code_skew u_regfile u_core_regs}
