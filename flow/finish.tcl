# ============================================================================
# finish.tcl  Fill, final files and routed timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]

load_corner_stage 7_route

set block   [ord::get_db_block]
set reports [file join $build_dir reports]

# ============================================================================
# Fill
# ============================================================================
# Plain fillers only: decaps added after routing can break spacing to wires.
# Each gap takes fillers of its neighbours' threshold flavor, and the taps
# stay where they are.
set filler_cells {}
foreach flavor $cell_suffix {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} error]} {
  error "placement is not legal after fill ($error)"
}

# Every site of every row must be covered by a cell
proc row_gaps {} {
  set block [ord::get_db_block]
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set edge [$box xMin]
    if {[dict exists $covered [$box yMin]]} {
      foreach span [lsort -integer -index 0 [dict get $covered [$box yMin]]] {
        lassign $span low high
        if {$high <= [$box xMin] || $low >= [$box xMax]} continue
        if {$low > $edge} { incr gaps }
        set edge [expr {max($edge, $high)}]
      }
    }
    if {$edge < [$box xMax]} { incr gaps }
  }
  return $gaps
}
set gaps [row_gaps]
if {$gaps > 0} { error "$gaps gaps are left in the rows after fill" }

# The router's own rule check, on the filled layout
tee -variable drc_text [list drt::check_drc -output_file [file join $reports final_drc.rpt]]
if {![regexp {check_drc: (\d+) violations} $drc_text -> drc_count]} { error "the rule check gave no count" }
set antenna_count [check_antennas -report_file [file join $reports final_antenna.rpt]]

# ============================================================================
# Final files
# ============================================================================
# Written before extraction, which drops the router's patches
save_stage final

if {$drc_count > 0 || $antenna_count > 0} {
  error "the filled layout has $drc_count rule violations and $antenna_count antenna violations"
}

# ============================================================================
# Routed timing
# ============================================================================
# The kit has one set of extraction rules, read for each corner. The
# constraints follow the parasitics, so that the mean clock arrival that the
# port budgets count from is the routed one.
set rules [file join $platform_dir rcx_patterns.rules]
set spef  [stage_file final spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach scene $repair_corners {
  read_spef -corner $scene $spef
}
read_func_constraints 1

set arrivals [clock_pin_arrivals slow]
lassign [standard_cell_utilization] cell_area macro_area core_area utilization

set lines {}
lappend lines "Clock insertion delay at SS, late arrivals with derates"
lappend lines {*}[insertion_summary $arrivals]
lappend lines ""
lappend lines "Routed slack with extracted parasitics (ps)"
lappend lines {*}[corner_slack_lines]
lappend lines ""
lappend lines [format "%-34s %s" "router violations" $drc_count]
lappend lines [format "%-34s %s" "antenna violations" $antenna_count]
lappend lines [format "%-34s %s" "row gaps after fill" $gaps]
lappend lines [format "%-34s %.1f" "standard cells with taps (um2)" $cell_area]
lappend lines [format "%-34s %.1f" "macros (um2)" $macro_area]
lappend lines [format "%-34s %.1f" "core (um2)" $core_area]
lappend lines [format "%-34s %.4f" "utilization" $utilization]
write_lines [file join $reports final_summary.rpt] $lines

foreach scene $repair_corners {
  report_clock_skew -scenes $scene > [file join $reports final_skew_$scene.rpt]
  report_clock_skew -hold -scenes $scene >> [file join $reports final_skew_$scene.rpt]
  report_clock_latency -scenes $scene > [file join $reports final_latency_$scene.rpt]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports final_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports final_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
report_cell_usage -verbose > [file join $reports final_cells.rpt]
