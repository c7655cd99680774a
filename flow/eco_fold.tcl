# ============================================================================
# eco_fold.tcl  Electrical repair of the routed folded top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]
if {$level_kind ne "top"} { error "the closure ECO works on a top, not on $level" }

set reports [file join $build_dir reports]
file mkdir $reports
set start_db   [env_or ECO_START [file join $root_dir build pnr $level final.odb]]
set start_spef "[file rootname $start_db].spef"
foreach file [list $start_db $start_spef] {
  if {![file exists $file]} { error "routed file $file is missing: route the level first" }
}

# ============================================================================
# Routed database with its extracted wires at both corners
# ============================================================================
read_db $start_db
define_corners {*}$repair_corners
foreach scene $repair_corners {
  set corner $scene
  foreach lib [corner_libraries] { read_liberty -corner $scene $lib }
}
set corner [lindex $repair_corners 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
bar_cells
set_routing_layers -signal $routing_layers
foreach scene $repair_corners { read_spef -corner $scene $start_spef }
read_func_constraints 1

set block [ord::get_db_block]

# Pins over the libraries' slew and capacitance limits, by scene. The scan
# enable is timed as a switching net here, since both modes hold it by case
# analysis and only sign-off's own slew check sees its tree.
proc limit_lines {} {
  set lines {}
  unset_case_analysis [get_ports $::scan_enable_port]
  foreach scene $::repair_corners {
    foreach {check option} {slew -max_slew capacitance -max_capacitance} {
      tee -variable text -quiet [list report_check_types $option -violators -scenes $scene]
      set pins [regexp -all -line {^\S+/\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
      lappend lines [format "%-8s %-12s %6d pins over" $scene $check $pins]
    }
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]
  return $lines
}

set before_lines [limit_lines]
set before_slack [corner_slack_lines]
puts [join $before_lines \n]

# ============================================================================
# Clock network held
# ============================================================================
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { $inst setDoNotTouch 1 }
  }
}

# ============================================================================
# Repair
# ============================================================================
# The scan enable's tree is buffered at placement against estimated wires.
# On the routed top one of its repeaters, a BUFx2 at the foot of the east
# column, drove 255 um of wire up to the spine and gave 380 ps of slew
# against the library's 320 ps. The driver of each pin over its slew limit
# is sized up here, on the extracted wires, to the first buffer of its
# flavour that brings every load of its net under the limit with a fifth to
# spare; nothing else changes. A whole repair_design on the routed top added
# 640 buffers and moved 336 cells for this one pin.
remove_fillers

proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}

set buffer_steps {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set margin 0.8

# Pins over their slew limit in any scene, with their limit
proc slew_violators {} {
  set found {}
  foreach scene $::repair_corners {
    tee -variable text -quiet [list report_check_types -max_slew -violators -scenes $scene]
    foreach {-> pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
      dict set found $pin [list $limit $slew]
    }
  }
  return $found
}

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
set resized {}
dict for {pin figures} [slew_violators] {
  lassign $figures limit slew
  set net    [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set name   [get_full_name $driver]
  set master [get_property $driver ref_name]
  if {![regexp {^BUF\w+_ASAP7_75t_([A-Z]+)$} $master -> flavor]} { error "slew at $pin: its driver $name is a $master, not a buffer" }
  set done 0
  foreach step $buffer_steps {
    set candidate ${step}_ASAP7_75t_$flavor
    if {[string compare [regsub {_ASAP7.*} $master {}] $step] == 0} continue
    replace_cell $name $candidate
    set worst 0.0
    foreach scene $repair_corners {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
    if {$worst <= $margin * $limit} { set done 1; break }
  }
  if {!$done} { error "slew at $pin: no buffer up to [lindex $buffer_steps end] brings it under [expr {$margin * $limit}] ps" }
  lappend resized [format "%-20s %-22s -> %-22s %s: %.1f ps, now %.1f ps (limit %.1f ps)" $name $master $candidate $pin $slew $worst $limit]
}
set_case_analysis 0 [get_ports $scan_enable_port]
if {![llength $resized]} { error "no pin is over its slew limit: the ECO has nothing to repair" }
puts [join $resized \n]

# Unchanged cells stay where they are; only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [placement_of $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose} error]} {
  error "placement is not legal after the ECO's repair ($error)"
}

# Wires of every net whose pins were added, resized or moved go
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [placement_of $inst]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set touched [$net getName] $net
  }
}
set removed 0
dict for {name placement} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ============================================================================
# Report
# ============================================================================
estimate_parasitics -global_routing
set lines {}
lappend lines "Pins over the limits on the routed top, extracted wires"
lappend lines {*}$before_lines
lappend lines ""
lappend lines "Slack on the routed top, extracted wires (ps)"
lappend lines {*}$before_slack
lappend lines ""
lappend lines "Pins over the limits after repair, global routes"
lappend lines {*}[limit_lines]
lappend lines ""
lappend lines "Drivers sized up"
lappend lines {*}$resized
lappend lines ""
lappend lines [format "%-34s %d added, %d resized or moved, %d removed" "cells" $added $changed $removed]
lappend lines [format "%-34s %d" "nets whose wires were removed" [dict size $touched]]
write_lines [file join $reports eco_edit.rpt] $lines
puts [join $lines \n]

save_stage 6_grt
