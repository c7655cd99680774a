# ============================================================================
# route.tcl  Detailed route, hold repair on extracted wires, antennas
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]

load_corner_stage 6_grt
read_func_constraints 1

set block   [ord::get_db_block]
set reports [file join $build_dir reports]
set rules   [file join $platform_dir rcx_patterns.rules]

lassign [split $routing_layers -] bottom_layer top_routing_layer
if {$top_routing_layer ne $top_layer} { error "signal layers $routing_layers do not end on the level's top layer $top_layer" }

set hold_margin  10
set eco_rounds   2

proc route_detail {} {
  detailed_route \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer    $::top_routing_layer \
    -output_drc           [file join $::reports route_drc.rpt] \
    -verbose 1
}

# Parasitics of the routed wires for both corners, and the port budgets
# counted from the routed mean clock arrival
proc time_routed {} {
  set spef [stage_file 7_route_eco spef]
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach scene $::repair_corners { read_spef -corner $scene $spef }
  read_func_constraints 1
}

proc worst_hold {} {
  set worst inf
  foreach scene $::repair_corners { set worst [expr {min($worst, [worst_slack -min -scene $scene])}] }
  return $worst
}

# ============================================================================
# Detailed route
# ============================================================================
# Guides come from the global routes saved with the database
set start [clock seconds]
route_detail
set route_seconds [expr {[clock seconds] - $start}]

# ============================================================================
# Hold repair on extracted wires
# ============================================================================
# Hold read 10 to 15 ps better on the global-route estimate than on the
# extracted wires, mostly at the hold buffers behind the input ports, so it
# is repaired again here. The new buffers and the cells that legalization
# moves lose their wires, and only those nets are routed again.
time_routed
set routed_slack [corner_slack_lines]
set eco_buffers 0
set start [clock seconds]
for {set round 1} {$round <= $eco_rounds && [worst_hold] < $hold_margin} {incr round} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    if {![dict exists $placed $name]} { incr eco_buffers }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "hold round $round: [dict size $touched] nets to route again"

  global_route -end_incremental
  route_detail
  time_routed
}
set eco_seconds [expr {[clock seconds] - $start}]
file delete [stage_file 7_route_eco spef]

# ============================================================================
# Antennas
# ============================================================================
# The kit has no diode cell, so a violation could be cured only by jumpers.
set antenna_count [check_antennas -report_file [file join $reports route_antenna.rpt]]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  route_detail
  set antenna_count [check_antennas -report_file [file join $reports route_antenna.rpt]]
}

# ============================================================================
# Checks
# ============================================================================
set violations [detailed_route_num_drvs]

set lines {}
lappend lines "Slack after the first detailed route, extracted (ps)"
lappend lines {*}$routed_slack
lappend lines ""
lappend lines "Slack after hold repair on extracted wires (ps)"
lappend lines {*}[corner_slack_lines]
lappend lines ""
lappend lines [format "%-34s %s" "hold buffers on extracted wires" $eco_buffers]
lappend lines [format "%-34s %s" "router violations" $violations]
lappend lines [format "%-34s %s" "antenna violations" $antenna_count]
lappend lines [format "%-34s %s" "detailed route runtime (s)" $route_seconds]
lappend lines [format "%-34s %s" "hold repair runtime (s)" $eco_seconds]
write_lines [file join $reports route_summary.rpt] $lines

save_stage 7_route

if {$violations > 0 || $antenna_count > 0} {
  error "routing ends with $violations violations and $antenna_count antenna violations"
}
