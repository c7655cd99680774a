# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after placement
# ============================================================================

# Sourced by place.tcl between global placement and repair, with the level's
# settings, the block and the reports folder already loaded.

set chain_input_bus  scan_in
set chain_output_bus scan_out
set output_gate_cell AND2x2_ASAP7_75t_R

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "no scan enable net $scan_enable_port" }
set output_gate_master [$db findMaster $output_gate_cell]
if {$output_gate_master eq "NULL"} { error "scan output gate $output_gate_cell is not in the libraries" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc chain_port {bus index} {
  set bterm [[ord::get_db_block] findBTerm "$bus\[$index\]"]
  if {$bterm eq "NULL"} { error "no port $bus\[$index\]" }
  if {[$bterm getNet] eq "NULL"} { error "port $bus\[$index\] has no net" }
  return $bterm
}

# ============================================================================
# Scan flops by clock
# ============================================================================
# The clock of a flop is the port that its clock pin reaches back through
# clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF* -
      HB*     { set net [[$inst findITerm A] getNet] }
      default { error "clock net [$net getName] is driven by [$inst getName] ($master)" }
    }
    if {$net eq "NULL"} { error "clock input of [$inst getName] is unconnected" }
  }
  error "clock of net [$net getName] not found within 32 cells"
}

# The flop whose output feeds a net, through the repeaters that timing-driven
# placement may have put on it
proc source_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [expr {[[$driver getMTerm] getName] eq "QN" ? $inst : ""}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Only flops whose scan input is still looped to their own output are taken,
# as the swap step left them
set flops_by_clock {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[source_flop [[$inst findITerm SI] getNet]] ne $inst} {
    error "scan flop [$inst getName] is not looped to its own output"
  }
  dict lappend flops_by_clock [clock_port [[$inst findITerm CLK] getNet]] $inst
  incr flop_count
}
if {!$flop_count} { error "no scan flops to stitch" }

foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_chains $clock]} { error "[llength [dict get $flops_by_clock $clock]] scan flops on $clock, which has no chain" }
}
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} { error "chains [join $chains {, }] of $clock have no flops" }
}

# ============================================================================
# Synchronizers
# ============================================================================
# A first stage must feed its second stage and nothing else, so each pair
# enters its chain as one unit, first stage ahead of the second, and the
# chain never ends on it.
set second_of {}
set pair_members {}
foreach inst [concat {*}[dict values $flops_by_clock]] {
  set name [$inst getName]
  if {![regexp {^(.*)sync_stage1(.*)$} $name -> head tail]} continue
  set second [$block findInst "${head}sync_stage2$tail"]
  if {$second eq "NULL" || ![string match SDF* [[$second getMaster] getName]]} {
    error "synchronizer stage $name has no scan second stage"
  }
  dict set second_of $inst $second
  dict set pair_members $inst 1
  dict set pair_members $second 1
}

# ============================================================================
# Order
# ============================================================================
# Each clock's units are cut west to east into as many groups as the clock
# has chains, with the flop counts balanced. The chain whose input pin lies
# furthest west takes the western group.
proc unit_size {unit} { return [llength [lindex $unit 2]] }

proc split_units {units parts} {
  set units [lsort -real -index 0 $units]
  set total 0
  foreach unit $units { incr total [unit_size $unit] }
  set groups {}
  set group {}
  set taken 0
  set part 1
  foreach unit $units {
    if {$part < $parts && $taken + [unit_size $unit] / 2.0 > $total * $part / double($parts) && [llength $group]} {
      lappend groups $group
      set group {}
      incr part
    }
    lappend group $unit
    incr taken [unit_size $unit]
  }
  lappend groups $group
  if {[llength $groups] != $parts} { error "could not cut [llength $units] units into $parts chains" }
  return $groups
}

# Serpentine over columns: units are swept along stripes that run south to
# north, turning at each end, from the end nearest the chain's input pin.
# The stripe width minimises the swept length for the group's density, and
# the stripe count is even, so that the chain ends at the side it began.
proc serpentine {units pin} {
  lassign $pin pin_x pin_y
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width  [expr {max($x_high - $x_low, 1.0)}]
  set height [expr {max($y_high - $y_low, 1.0)}]
  set pitch  [expr {sqrt(3.0 * $width * $height / [llength $units])}]
  set stripes [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set stripe_width [expr {$width / $stripes}]

  set from_south [expr {$pin_y <= ($y_low + $y_high) / 2.0}]
  set from_west  [expr {abs($pin_x - $x_low) <= abs($pin_x - $x_high)}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set stripe [expr {min($stripes - 1, int(($x - $x_low) / $stripe_width))}]
    if {!$from_west} { set stripe [expr {$stripes - 1 - $stripe}] }
    set northward [expr {($stripe % 2 == 0) == $from_south}]
    lappend keyed [list $stripe [expr {$northward ? $y : -$y}] $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [list [lmap entry $keyed {lindex $entry 2}] $stripes]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chain_plan {}
dict for {clock chains} $scan_chains {
  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {[dict exists $pair_members $inst] && ![dict exists $second_of $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lappend units [list {*}[centre $inst] $members]
  }

  set by_pin {}
  foreach index $chains {
    lappend by_pin [list $index [lindex [port_centre [chain_port $chain_input_bus $index]] 0]]
  }
  set by_pin [lsort -real -index 1 $by_pin]

  foreach group [split_units $units [llength $chains]] entry $by_pin {
    set index [lindex $entry 0]
    set input_pin  [port_centre [chain_port $chain_input_bus $index]]
    set output_pin [port_centre [chain_port $chain_output_bus $index]]
    lassign [serpentine $group $input_pin] ordered stripes

    # Move a synchronizer off the chain's end
    set last [llength $ordered]
    for {set position [expr {$last - 1}]} {$position > 0} {incr position -1} {
      if {[unit_size [lindex $ordered $position]] == 1 && ![dict exists $pair_members [lindex $ordered $position 2 0]]} break
    }
    if {$position == 0} { error "chain $index holds only synchronizers" }
    set ordered [concat [lrange $ordered 0 [expr {$position - 1}]] [lrange $ordered [expr {$position + 1}] end] [list [lindex $ordered $position]]]

    set flops {}
    set length_um [distance $input_pin [lrange [lindex $ordered 0] 0 1]]
    set previous {}
    foreach unit $ordered {
      foreach inst [lindex $unit 2] {
        if {[llength $previous]} { set length_um [expr {$length_um + [distance $previous [centre $inst]]}] }
        set previous [centre $inst]
        lappend flops $inst
      }
    }
    set length_um [expr {$length_um + [distance $previous $output_pin]}]
    dict set chain_plan $index [dict create clock $clock flops $flops stripes $stripes length_um $length_um]
  }
}

# ============================================================================
# Stitching
# ============================================================================
# A buffer or tie cell left driving nothing goes, and so does its own driver
# once that drives nothing more.
proc remove_dead_drivers {insts} {
  set removed 0
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
      } else {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      } elseif {[$net getFirstOutput] ne "NULL"} {
        lappend insts [[$net getFirstOutput] getInst]
      }
    }
  }
  return $removed
}

# Site on the row nearest to a point. Legalization keeps new cells out of a
# partition's density-capped pin channels, so there the gate lands at the
# channel's head, above its pin.
proc row_spot {point width} {
  lassign $point x y
  set x [dbu $x]
  set y [dbu $y]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set along [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set along [expr {[$box xMin] + (($along - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($along - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $along [$box yMin]] }
  }
  return [lrange $best 1 2]
}

set drivers_removed 0
set repeaters_removed 0
dict for {index plan} $chain_plan {
  set input_net [[chain_port $chain_input_bus $index] getNet]
  if {[$input_net getITermCount] > 0} { error "$chain_input_bus\[$index\] already drives [$input_net getITermCount] pins" }

  set net $input_net
  set loop_repeaters {}
  foreach inst [dict get $plan flops] {
    set scan_input [$inst findITerm SI]
    set looped_net [$scan_input getNet]
    $scan_input disconnect
    if {[$looped_net getFirstOutput] ne "NULL"} { lappend loop_repeaters [[$looped_net getFirstOutput] getInst] }
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  incr repeaters_removed [remove_dead_drivers $loop_repeaters]

  # Scan output gate: low whenever the scan enable is low. It takes the
  # enable straight from the port, which stands beside the output pins.
  set output_bterm [chain_port $chain_output_bus $index]
  set output_net [$output_bterm getNet]
  set old_drivers {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} { error "$chain_output_bus\[$index\] has load [[$iterm getInst] getName]" }
    lappend old_drivers [$iterm getInst]
    $iterm disconnect
  }
  set gate [odb::dbInst_create $block $output_gate_master "scan_out_gate_$index"]
  if {$gate eq "NULL"} { error "could not create the output gate of chain $index" }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output_net
  $gate setLocation {*}[row_spot [port_centre $output_bterm] [$output_gate_master getWidth]]
  $gate setPlacementStatus PLACED
  incr drivers_removed [remove_dead_drivers $old_drivers]
}

# ============================================================================
# Record
# ============================================================================
set record [open [file join $reports scan_chains.tsv] w]
puts $record "chain\tclock\tposition\tinstance\tx_um\ty_um"
dict for {index plan} $chain_plan {
  set position 0
  foreach inst [dict get $plan flops] {
    lassign [centre $inst] x y
    puts $record [format "%d\t%s\t%d\t%s\t%.3f\t%.3f" $index [dict get $plan clock] $position [$inst getName] $x $y]
    incr position
  }
}
close $record

set report [open [file join $reports scan_chains.rpt] w]
puts $report [format "%-6s %-8s %6s %8s %10s %-9s  %s" chain clock flops stripes "wire (um)" output "last flop"]
set on_chains 0
dict for {index plan} $chain_plan {
  set flops [dict get $plan flops]
  incr on_chains [llength $flops]
  puts $report [format "%-6d %-8s %6d %8d %10.0f %-9s  %s" $index [dict get $plan clock] [llength $flops] \
    [dict get $plan stripes] [dict get $plan length_um] [expr {[llength $flops] % 2 ? "inverted" : "true"}] [[lindex $flops end] getName]]
}
puts $report ""
puts $report [format "%-34s %d" "scan flops on chains" $on_chains]
puts $report [format "%-34s %d" "synchronizer pairs kept together" [dict size $second_of]]
puts $report [format "%-34s %d" "repeaters of the loops removed" $repeaters_removed]
puts $report [format "%-34s %d" "tie drivers of outputs removed" $drivers_removed]
close $report
puts [exec cat [file join $reports scan_chains.rpt]]

if {$on_chains != $flop_count} { error "$on_chains of $flop_count scan flops are on chains" }
