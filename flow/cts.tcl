# ============================================================================
# cts.tcl  Clock tree, timing repair and legalization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]

load_corner_stage placed

set block   [ord::get_db_block]
set reports [file join $build_dir reports]

# ============================================================================
# Settings
# ============================================================================
# Clock buffers are RVT, the first flavor of the flow. The partition's tree
# has 360 ps of the 595 ps insertion budget at SS, which is 378 ps with the
# 5% late derate that the arrivals below include. At the top the limit is the
# whole 595 ps, 625 ps with the derate, for the top's own registers; the
# partitions' registers are measured across the hierarchy by flat timing.
# The tree builder reads each partition's latency from the clock tree path
# of its timing view, so the trunk reaches a partition pin that much ahead
# of the top's registers.
set clock_buffers    {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root       BUFx16f_ASAP7_75t_R
set clock_max_skew   30
set insertion_limit  [expr {$level_kind eq "top" ? 625 : 378}]
set setup_margin     [expr {10 + $flat_setup_margin}]
set hold_margin      10

# ============================================================================
# Clock tree
# ============================================================================
# The SRAM clocks leave the register tree through the clock gates of their
# wrappers, so each macro pin sits one gate below a leaf of the tree and
# needs no tree of its own.
read_func_constraints 0
estimate_parasitics -placement

set start [clock seconds]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root \
  -max_skew $clock_max_skew
report_cts -out_file [file join $reports cts_tree.rpt]

# Port budgets now count from the registers' mean arrival
read_func_constraints 1
estimate_parasitics -placement
set tree_seconds [expr {[clock seconds] - $start}]

set before_repair [corner_slack_lines]

# ============================================================================
# Timing repair
# ============================================================================
# Both corners are repaired in one session. Hold keeps a margin because hold
# inside a partition reads a few picoseconds worse in flat timing. Hold
# repair pads only the ends that miss that margin: by default it also keeps
# slack in hand at ends that meet it, and on the routed top it put two
# buffers on an engine bus output with 43.7 ps of hold at FF while it
# mended one scan hop in the ingress. The SRAM inputs need 50 ps of hold,
# but their paths from the logic band across the macro height meet it with
# few or no buffers.
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
# The top repairs hold on extracted wires only (flow/global_route.tcl)
if {$level_kind ne "top"} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
detailed_placement
if {[catch {check_placement -verbose} error]} {
  error "placement is not legal after repair ($error)"
}
estimate_parasitics -placement
set repair_seconds [expr {[clock seconds] - $start}]

# ============================================================================
# Reports
# ============================================================================
set arrivals [clock_pin_arrivals slow]
set insertion [insertion_summary $arrivals]
set insertion_max 0.0
set register_lates {}
set macro_lates {}
dict for {pin values} $arrivals {
  lassign $values kind early late
  set insertion_max [expr {max($insertion_max, $late)}]
  if {$kind eq "macro"} { lappend macro_lates $late } else { lappend register_lates $late }
}

# The SRAM clocks must arrive within the registers' spread, widened by the
# skew bound, as if the macros hung on the register tree. At the top the
# blocks are partitions, whose pins lead the registers by their own tree.
set macro_misses {}
if {[llength $macro_lates] && $level_kind ne "top"} {
  set low  [expr {[tcl::mathfunc::min {*}$register_lates] - $clock_max_skew}]
  set high [expr {[tcl::mathfunc::max {*}$register_lates] + $clock_max_skew}]
  foreach late $macro_lates {
    if {$late < $low || $late > $high} { lappend macro_misses $late }
  }
}

lassign [standard_cell_utilization] cell_area macro_area core_area utilization
set lines {}
lappend lines "Clock insertion delay at SS, late arrivals with derates (limit $insertion_limit ps)"
lappend lines {*}$insertion
lappend lines ""
lappend lines "Slack before repair (ps)"
lappend lines {*}$before_repair
lappend lines ""
lappend lines "Slack after repair and legalization (ps)"
lappend lines {*}[corner_slack_lines]
lappend lines ""
lappend lines [format "%-34s %s" "tree runtime (s)" $tree_seconds]
lappend lines [format "%-34s %s" "repair runtime (s)" $repair_seconds]
lappend lines [format "%-34s %.1f" "standard cells with taps (um2)" $cell_area]
lappend lines [format "%-34s %.4f" "utilization" $utilization]
write_lines [file join $reports cts_summary.rpt] $lines

foreach scene $repair_corners {
  report_clock_skew -scenes $scene > [file join $reports cts_skew_$scene.rpt]
  report_clock_latency -scenes $scene > [file join $reports cts_latency_$scene.rpt]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports cts_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports cts_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_limits.rpt]
report_cell_usage -verbose > [file join $reports cts_cells.rpt]

save_stage 5_cts

if {[llength $macro_misses]} {
  error "SRAM clocks arrive at $macro_misses ps, off the register tree's [format %.1f $low] to [format %.1f $high] ps"
}
if {$insertion_max > $insertion_limit} {
  error [format "insertion delay %.1f ps is over the level's %d ps" $insertion_max $insertion_limit]
}
