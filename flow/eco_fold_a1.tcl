# ============================================================================
# eco_fold_a1.tcl  Metal-only stepping A1 on the fold's spare gates
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]
if {$level ne "wdec_fold"} { error "stepping A1 is made on the fold's top, not on $level" }

set reports    [file join $build_dir reports]
set start_db   [required_env ECO_START]
set start_gds  [required_env ECO_START_GDS]
set manifest   [required_env RELEASE_MANIFEST]
set edits_file [required_env ECO_EDITS]
foreach file [list $start_db $start_gds $manifest $edits_file] {
  if {![file exists $file]} { error "$file is missing" }
}

# ============================================================================
# Start: the released A0
# ============================================================================
# A1's metal is drawn for A0's base masks, so the database it starts from
# must be the one whose GDS was released. A rebuild that a tool update or
# another thread count has moved stops here, before any edit.
set released ""
set handle [open $manifest]
foreach line [split [read $handle] \n] {
  if {[regexp {^fold/wdec/wdec\.gds,[^,]*,[0-9]+,([0-9a-f]{64})$} $line -> digest]} { set released $digest }
}
close $handle
if {$released eq ""} { error "the manifest $manifest has no row for A0's GDS (fold/wdec/wdec.gds)" }
set rebuilt [lindex [exec sha256sum $start_gds] 0]
if {$rebuilt ne $released} {
  puts "START REFUSED: $start_gds has SHA-256 $rebuilt, A0 was released with $released"
  error "the start is not the released A0: no edit was made"
}
puts "start: $start_gds equals A0's released GDS ($released)"

read_db $start_db
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers

# A0's timing at the registers that change, on its extracted wires
define_corners {*}$repair_corners
foreach scene $repair_corners {
  set corner $scene
  foreach lib [corner_libraries] { read_liberty -corner $scene $lib }
}
set corner [lindex $repair_corners 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
foreach scene $repair_corners { read_spef -corner $scene "[file rootname $start_db].spef" }
read_func_constraints 1
source $edits_file

proc register_slacks {} {
  set lines {}
  foreach name $::stepping_registers {
    set pin [get_pins "[string map {\[ \\\[ \] \\\]} $name]/D"]
    set figures {}
    foreach scene $::repair_corners {
      foreach type {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $type -scenes $scene] 0]
        lappend figures [get_property $path slack]
      }
    }
    lappend lines [format "%-40s %8.1f %8.1f %8.1f %8.1f" $name {*}$figures]
  }
  return $lines
}
set slacks_before [register_slacks]

# Places, masters and clock wires before the edit, to show that only metal moved
proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# A wire's whole encoding: every opcode with its operand
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend shapes [$wire getOpcode $index] [$wire getData $index]
  }
  return $shapes
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_wires [$net getName] [wire_shapes $net] }
}

# ============================================================================
# Edits
# ============================================================================
# Each edit moves one pin of a spare gate, of a gate in the drop events'
# cone or of a read-data register to its net of A1. Every net that loses or
# gains a pin loses its wires.

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "the edit names $name, which A0 does not have" }
  return $inst
}

global_route -start_incremental

# Spare gates and their tie nets are held from repair. The hold is lifted
# for the edit and put back after it.
set held_insts {}
set held_nets {}
set touched {}
set created 0
foreach edit $stepping_edits {
  lassign $edit inst_name pin net_name
  set inst  [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$net_name ni $stepping_new_nets} { error "the edit names net $net_name, which A0 does not have" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  if {[$inst isDoNotTouch]} {
    dict set held_insts $inst_name $inst
    $inst setDoNotTouch 0
  }
  set previous [$iterm getNet]
  if {$previous ne "NULL"} {
    if {[$previous getSigType] ne "SIGNAL"} { error "$inst_name/$pin is on [$previous getName], a [$previous getSigType] net" }
    if {[$previous isDoNotTouch]} {
      dict set held_nets [$previous getName] $previous
      $previous setDoNotTouch 0
    }
    dict set touched [$previous getName] $previous
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}
dict for {name inst} $held_insts { $inst setDoNotTouch 1 }
dict for {name net} $held_nets { $net setDoNotTouch 1 }

dict for {name net} $touched {
  if {[$net getSigType] ne "SIGNAL"} { error "net $name is [$net getSigType]: only signal nets are routed again" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ============================================================================
# Detailed route of the touched nets
# ============================================================================
lassign [split $routing_layers -] bottom_layer top_routing_layer
set start [clock seconds]
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_routing_layer \
  -output_drc           [file join $reports route_drc.rpt] \
  -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
set violations [detailed_route_num_drvs]

# ============================================================================
# Checks of the metal-only change
# ============================================================================
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend moved "$name added"
  } elseif {[dict get $before $name] ne [placement_of $inst]} {
    lappend moved "$name changed"
  }
}
dict for {name placement} $before {
  if {[$block findInst $name] eq "NULL"} { lappend moved "$name removed" }
}
set clock_changed {}
dict for {name shapes} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} { lappend clock_changed $name }
}

tee -variable drc_text [list drt::check_drc -output_file [file join $reports final_drc.rpt]]
if {![regexp {check_drc: (\d+) violations} $drc_text -> drc_count]} { error "the rule check gave no count" }
set antenna_count [check_antennas -report_file [file join $reports final_antenna.rpt]]

set lines {}
lappend lines [format "%-34s %s" "start" "$start_db (GDS $released)"]
lappend lines [format "%-34s %d" "edits" [llength $stepping_edits]]
lappend lines [format "%-34s %d" "nets created" $created]
lappend lines [format "%-34s %d" "nets routed again" [dict size $touched]]
lappend lines [format "%-34s %d" "cells added, removed or changed" [llength $moved]]
lappend lines [format "%-34s %d of %d" "clock nets whose wires changed" [llength $clock_changed] [dict size $clock_wires]]
lappend lines [format "%-34s %d" "router violations" $violations]
lappend lines [format "%-34s %d" "rule check violations" $drc_count]
lappend lines [format "%-34s %d" "antenna violations" $antenna_count]
lappend lines [format "%-34s %d" "detailed route runtime (s)" $route_seconds]
lappend lines ""
lappend lines "Nets routed again"
foreach name [lsort [dict keys $touched]] { lappend lines "  $name" }
write_lines [file join $reports eco_a1.rpt] $lines
puts [join $lines \n]

if {[llength $moved]} { error "the ECO changed cells: [lrange $moved 0 9]" }
if {[llength $clock_changed]} { error "the ECO rerouted clock nets: [lrange $clock_changed 0 9]" }

save_stage final

if {$violations > 0 || $drc_count > 0 || $antenna_count > 0} {
  error "routing ends with $violations router, $drc_count rule and $antenna_count antenna violations"
}

# ============================================================================
# Extraction and routed timing
# ============================================================================
set rules [file join $platform_dir rcx_patterns.rules]
set spef  [stage_file final spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach scene $repair_corners { read_spef -corner $scene $spef }
read_func_constraints 1

set arrivals [clock_pin_arrivals slow]
set lines {}
lappend lines "Clock insertion delay at SS, late arrivals with derates"
lappend lines {*}[insertion_summary $arrivals]
lappend lines ""
lappend lines "Routed slack with extracted parasitics (ps)"
lappend lines {*}[corner_slack_lines]
lappend lines ""
lappend lines "Slack at the changed registers' data inputs (ps), A0 then A1"
lappend lines [format "%-40s %8s %8s %8s %8s" register "setup SS" "hold SS" "setup FF" "hold FF"]
foreach before $slacks_before after [register_slacks] {
  lappend lines "A0 $before"
  lappend lines "A1 $after"
}
lappend lines ""
lappend lines "Paths through the new nets (ps)"
foreach name $stepping_new_nets {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  foreach scene $repair_corners {
    set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -scenes $scene] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pins -path_delay min -scenes $scene] 0] slack]
    lappend lines [format "%-30s %-6s setup %8.1f  hold %8.1f" $name $scene $setup $hold]
  }
}
lappend lines ""
lappend lines "Nets routed again: wire, driver and worst slew at SS"
lappend lines [format "%-28s %10s %-24s %10s" net "wire (um)" driver "slew (ps)"]
dict for {name net} $touched {
  set driver_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  lappend lines [format "%-28s %10.1f %-24s %10.1f" $name $length \
    [get_property [get_cells -of_objects $driver_pin] ref_name] $worst]
}
write_lines [file join $reports final_summary.rpt] $lines
puts [join $lines \n]

foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -through [get_nets $stepping_new_nets] -group_path_count 5 \
    -fields {slew cap fanout} > [file join $reports stepping_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -through [get_nets $stepping_new_nets] -group_path_count 5 \
    -fields {slew cap fanout} > [file join $reports stepping_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
