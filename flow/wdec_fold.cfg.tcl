# ============================================================================
# wdec_fold.cfg.tcl  Folded top level layout settings
# ============================================================================

set level_kind             top
set floorplan_style        fold
set module                 wdec

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The released 1.1 GHz partitions, unchanged, from their own views. The
# top's placement views (VIEWS_DIR) stand in a folder of their own.
set partitions             {wdec_stage wdec_scale}
set partition_views        [file join $root_dir build pnr views]
foreach partition $partitions {
  lappend macro_lefs [file join $partition_views $partition.lef]
  lappend macro_libs [file join $partition_views $partition.@CORNER@.lib]
}
set level_of_module        {wdec wdec_fold wdec_stage wdec_stage wdec_scale wdec_scale}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die edge to core, as bottom, top, left and right, as in rev C
set core_margin            {2.16 2.16 3.024 3.0}
set block_grid             0.048
set block_halo             1.08
set channel_width          10.0
set channel_limit          12.0

# Rows of partitions, west to east. The north row is mirrored about the x
# axis (macros north, logic band south) and the south row about the y axis
# (partial sum enters on the east edge), so that every code, write, stall,
# reset and clock pin faces the spine. A partition's origin keeps its pins
# on the top's M4 and M5 tracks (0.012 um plus a multiple of 0.048 um): as
# the offset of the origin from the 0.048 um grid, 0.024 um in y for MX and
# 0.030 um (stage) or 0.018 um (scale) in x for MY.
set fold_rows {
  {north MX {u_stage0 u_stage1}}
  {south MY {u_scale u_stage3 u_stage2}}
}
set mirror_offsets         {MX {y 0.024} MY {x {wdec_stage 0.030 wdec_scale 0.018}}}

# The north row's east edge stands over the south row's, so that the turn
# runs straight down the east column. The free region west of u_stage0
# holds the ingress.
set north_row_align        east

# Columns of rows west of the south row and east of both rows. The west
# column holds the engine bus's port buffers beside u_scale's output pins.
# The east column carries the turn's 512 wires and its register rank: 22 um
# gives about 980 vertical tracks after the router's adjustment, against 512
# wires that cross it twice at most.
set edge_columns           {4.32 22.0}
set channel_max_density    10

# The partial sum runs west to east in the north row, through the turn's
# rank, and east to west in the south row
set chain_input            sum_in
set chain_output           sum_out
set turn_unit              u_turn

# Spine between the rows. Its height is the larger of what the top's cells
# need and what the nets that cross its worst vertical line need at the
# track fill of rev C's strip (specification, folded derivative). The
# count is scripts/strip_crossings.tcl's on the placed top: 470 at the
# west edge of u_stage0, where the ingress's lines to every stage and to
# the register port leave the free region (the plan's estimate was 410).
set strip_utilization      0.50
set tree_repair_allowance  0.10
set strip_track_fill       0.40
set router_adjustment      0.25
set strip_layers           {M2 0.5 M4 0.0 M6 0.07}
set strip_crossing_nets    470

# Rows kept from global placement at each foot of the spine, beside the
# partitions' pins, as in rev C's strip
set pin_band               16
set stall_pin              stall
set stall_fence            {8.64 2.70}

# Fences, each as name, region type, west and east edge, south and north
# edge, and patterns of the register names that it holds. West and east
# edges are core_west, core_east, or the west side, centre or east side of
# a partition; south and north edges are core_south, core_north,
# spine_south, spine_middle or spine_north. The ingress and the register
# port's units stand in the free region, and the turn's rank in the east
# column across the spine. Synthesis gives one clock gate to the registers
# of several code lines where they load on one enable (stages 1 and 2,
# stage 3 and the group scale), so those lines share a fence beside both
# of their partitions. Apart, two such gates of stages 1 and 2 were placed
# 140 um from their registers, and the enable from the ingress missed by
# 85 ps at placement.
set fold_fences {
  {ingress    INCLUSIVE {core_west}     {west u_stage0} {spine_south} {core_north}   {{^u_ingress\.} {^u_core_regs\.} {^u_regfile\.}}}
  {code_east  INCLUSIVE {west u_stage1} {east u_stage1} {spine_south} {spine_north}  {{^u_code_skew\.code_1} {^u_code_skew\.code_2}}}
  {code_west  INCLUSIVE {west u_scale}  {east u_stage3} {spine_south} {spine_middle} {{^u_code_skew\.code_3} {^u_code_skew\.scale_line}}}
  {turn       INCLUSIVE {east u_stage2} {core_east}     {turn_south}  {turn_north}   {{^u_turn\.}}}
}
# The turn's fence spans the spine and this far into each row, where the
# partial-sum pins stand nearest the spine
set turn_reach             30.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each row: edge, anchor, layer, pitch and ordered ports. Anchors: free
# (over the free region), spine (centred on the spine's height), gap:A:B
# (mouth of the channel between partitions A and B) and partition (in line
# with the partition pin on the same net). The scan ports of the chains
# through a partition stand on the die edge that its scan pins face, and
# the top's own core chains start and end beside the ingress, which holds
# most of their registers.
set pin_plan {
  {north free                  M5 0.192 {scan_in[1:2] in_valid in_ready in_first in_data scan_out[1:2]}}
  {west  partition             M4 -     {me_data me_valid me_ready}}
  {west  spine                 M4 0.192 {clk}}
  {north partition             M5 -     {scan_in[3:6] scan_out[3:6]}}
  {south partition             M5 -     {scan_in[7:12] scan_out[7:12]}}
  {south gap:u_scale:u_stage3  M5 0.096 {cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata scan_in[0] scan_out[0]}}
  {south gap:u_stage3:u_stage2 M5 0.192 {rst_n scan_en}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port       scan_en
set scan_chains            {cfg_clk {0} clk {1 2}}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
# As rev C: signals up to M7, the supply mesh on M8 and M9 fed at bumps on a
# 25 um checkerboard
set tap_master             TAPCELL_ASAP7_75t_R
set tap_pitch              25.0
set routing_layers         M2-M7
set top_layer              M7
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
set place_density          0.50
set place_options          {-routability_driven}
set placed_units           {u_ingress u_code_skew u_regfile u_core_regs u_turn}
set hold_partition_outputs 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the top's cells, in clusters of nine gates with one tie cell
# each, over the spine, the free region and both columns (flow/spares.tcl).
# The library has no multiplexer cell, so AO22 serves as one, its select
# and the select's complement from a spare inverter.
set spare_mix {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R   1
  BUFx2_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R  1
}
set spare_sites {
  {spine 0.10} {spine 0.20} {spine 0.30} {spine 0.40} {spine 0.50}
  {spine 0.60} {spine 0.70} {spine 0.80} {spine 0.90}
  {free 0.30} {free 0.70}
  {east north} {east south}
  {west south}
}
