# ============================================================================
# scan_swap.tcl  Flip-flops to scan flip-flops, before taps and grid
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL" || [$block findBTerm $scan_enable_port] eq "NULL"} {
  error "no scan enable port $scan_enable_port"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

# Driver of a net is a tie-low cell, or there is none
proc held_low {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[$net getBTermCount] == 0}]
}

# ============================================================================
# Flip-flops
# ============================================================================
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and flavor,
# under the same name. Both have only QN, so no polarity changes. The scan
# input is looped to the flop's own output until the chains are stitched
# after placement: the stitch step takes every scan flop whose SI shares the
# net of its own QN.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend refused "[$inst getName] ($master_name)" }
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} { error "scan twin $twin is not in the libraries" }

  set data   [net_of $inst D]
  set clock  [net_of $inst CLK]
  set output [net_of $inst QN]
  set name   [$inst getName]
  set group  [$inst getGroup]
  $inst rename "${name}__unswapped"
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  if {$scan_inst eq "NULL"} { error "could not create $twin for $name" }
  odb::dbInst_destroy $inst

  # A flop fenced by the floorplan stays in its fence
  if {$group ne "NULL"} { $group addInst $scan_inst }

  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
  }
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable SI $output] {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  incr swapped
}

if {[llength $refused]} {
  error "[llength $refused] sequential cells have no scan twin: [lrange $refused 0 9]"
}

# ============================================================================
# Clock gates
# ============================================================================
# Gates that synthesis inferred come with the test enable held low. Each one
# goes on the scan enable, so that shift reaches every register.
set gates_moved 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  if {![held_low [$test_enable getNet]]} {
    error "clock gate [$inst getName] has its test enable on [[$test_enable getNet] getName]"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_moved
}

# Tie cells left with nothing to drive
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

set report [open [file join $build_dir reports scan_swap.rpt] w]
puts $report [format "%-34s %d" "flip-flops swapped" $swapped]
puts $report [format "%-34s %d" "clock gates" $gates]
puts $report [format "%-34s %d" "clock gates moved to scan enable" $gates_moved]
puts $report [format "%-34s %d" "tie cells removed" $ties_removed]
puts $report [format "%-34s %s" "scan inputs" "looped to own output, not stitched"]
close $report
puts [exec cat [file join $build_dir reports scan_swap.rpt]]

save_stage 2_scan
