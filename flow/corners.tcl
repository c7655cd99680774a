# ============================================================================
# corners.tcl  Two-corner timing for the clock tree and routing
# ============================================================================

# Sourced after setup.tcl. From the clock tree on, repairs see the slow (SS)
# and fast (FF) corners together, each with the SRAM's typical view.
set repair_corners  {slow fast}
set clock_wire_layer M5

proc load_corner_stage {name} {
  set path [stage_file $name odb]
  if {![file exists $path]} { error "stage database $path is missing: run the step that writes it" }
  read_db $path
  define_corners {*}$::repair_corners
  foreach scene $::repair_corners {
    set ::corner $scene
    foreach lib [corner_libraries] { read_liberty -corner $scene $lib }
  }
  set ::corner [lindex $::repair_corners 0]

  source $::rc_script
  # The platform's clock wire value is M2's (51 ohm/um); trees run on M5
  set_wire_rc -clock -layer $::clock_wire_layer
  bar_cells
  set_routing_layers -signal $::routing_layers
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints take from the tree once ::clock_tree_built is set. Objects that
# match nothing stop the step.
proc read_func_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  if {![file exists $::sdc_func]} { error "constraints $::sdc_func are missing" }
  tee -variable text [list read_sdc $::sdc_func]
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|does nothing|matches nothing|no objects} $line]} {
      error "constraints $::sdc_func: $line"
    }
  }
  if {[llength [all_clocks]] == 0} { error "constraints $::sdc_func define no clock" }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Rising-edge arrival, early and late, at every register and macro clock pin
# of the core clock in one scene, derates included. Clock gates are part of
# the tree, not its ends, so they are left out.
proc clock_pin_arrivals {scene {clock clk}} {
  set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising $clock arrival at $name in scene $scene"
    }
    set kind [expr {[dict exists $macro_pins $name] ? "macro" : "register"}]
    dict set found $name [list $kind $early $late]
  }
  if {![dict size $found]} { error "clock $clock reaches no register in scene $scene" }
  return $found
}

# Summary lines of the insertion delay: least, largest and mean of the late
# arrivals, by kind of pin and over all, with the spread of the late arrivals
# as the tree's skew without path relations.
proc insertion_summary {arrivals} {
  set lines {}
  lappend lines [format "%-10s %7s %10s %10s %10s %10s" pins count "min (ps)" "max (ps)" "mean (ps)" "spread"]
  foreach kind {register macro all} {
    set lates {}
    dict for {pin values} $arrivals {
      lassign $values pin_kind early late
      if {$kind eq "all" || $pin_kind eq $kind} { lappend lates $late }
    }
    if {![llength $lates]} continue
    set low  [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / double([llength $lates])}]
    lappend lines [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $kind [llength $lates] $low $high $mean [expr {$high - $low}]]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc corner_slack_lines {} {
  set lines {}
  lappend lines [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene $::repair_corners {
    lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $lines
}

proc standard_cell_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set area [master_area $master]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells $macros $core_area [expr {($cells + $macros) / $core_area}]]
}

proc write_lines {file lines} {
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
