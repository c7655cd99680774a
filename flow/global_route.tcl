# ============================================================================
# global_route.tcl  Global route, congestion and repair on its wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]

load_corner_stage 5_cts
read_func_constraints 1

set block   [ord::get_db_block]
set reports [file join $build_dir reports]

# ============================================================================
# Settings
# ============================================================================
# The pin channels were sized for a quarter of each layer held back
set layer_adjustment 0.25
set setup_margin     [expr {5 + $flat_setup_margin}]
set hold_margin      10

# ============================================================================
# Global route
# ============================================================================
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

set start [clock seconds]
# A route that ends with overflow is kept, so that its reports and segments
# show where; the step still fails on it below.
tee -file [file join $reports grt_route.rpt] \
  [list global_route -allow_congestion -congestion_report_file [file join $reports grt_congestion.rpt] -verbose]
set route_seconds [expr {[clock seconds] - $start}]

estimate_parasitics -global_routing
set before_repair [corner_slack_lines]

# ============================================================================
# Repair on global routes
# ============================================================================
# Only where the placement estimate was too kind. Nets that change are routed
# again as the session ends, and that route's report gives the overflow that
# detailed routing starts from.
set start [clock seconds]
global_route -start_incremental
# At the top, the electrical repair on global routes buffers the nets that
# run into or over the partitions against their neighbours' coupling, which
# no limit asks for: 7,361 buffers in 6,575 nets took the route from
# overflow on 3 gcell edges to 5,715 and setup from +35 ps to -162 ps. The
# limits were met at placement, so the top repairs timing only.
if {$level_kind ne "top"} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
# The top's clock wires cross the strip, and their estimate on global
# routes is about 55 ps later at FF than extracted (the reference register
# of the port budgets at 308.6 ps against 250.2 ps). Hold repair then
# buffered every engine bus output for a hold miss that extraction does not
# show, and the buffers cost setup at SS, so the top repairs hold on
# extracted wires only.
if {$level_kind ne "top"} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
detailed_placement
tee -variable route_text \
  [list global_route -end_incremental -verbose -congestion_report_file [file join $reports grt_congestion_final.rpt]]
puts $route_text
write_lines [file join $reports grt_route_final.rpt] [list $route_text]
if {[catch {check_placement -verbose} error]} {
  error "placement is not legal after repair ($error)"
}
set repair_seconds [expr {[clock seconds] - $start}]

if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_text -> usage max_horizontal max_vertical overflow]} {
  error "no congestion table in the global route's report"
}
if {![regexp -line {Tightest area (.*)$} $route_text -> tightest]} { set tightest "not reported" }
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================
write_global_route_segments [file join $build_dir 6_grt.segments]

lassign [standard_cell_utilization] cell_area macro_area core_area utilization
set lines {}
lappend lines "Slack on global routes before repair (ps)"
lappend lines {*}$before_repair
lappend lines ""
lappend lines "Slack on global routes after repair (ps)"
lappend lines {*}[corner_slack_lines]
lappend lines ""
lappend lines [format "%-34s %s" "routing usage (%)" $usage]
lappend lines [format "%-34s %s" "overflow (gcell edges)" $overflow]
lappend lines [format "%-34s %s" "tightest area" $tightest]
lappend lines [format "%-34s %s" "global route runtime (s)" $route_seconds]
lappend lines [format "%-34s %s" "repair runtime (s)" $repair_seconds]
lappend lines [format "%-34s %.1f" "standard cells with taps (um2)" $cell_area]
lappend lines [format "%-34s %.4f" "utilization" $utilization]
write_lines [file join $reports grt_summary.rpt] $lines

foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports grt_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > [file join $reports grt_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports grt_limits.rpt]

save_stage 6_grt

if {$overflow > 0} {
  error "global route ends with overflow on $overflow gcell edges, so detailed routing would not close"
}
