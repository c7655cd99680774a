# ============================================================================
# check_floorplan.tcl  Placed partition against floorplan and scan targets
# ============================================================================

set misses 0

proc miss {check text} {
  incr ::misses
  puts [format "MISS  %-14s %s" $check $text]
}

proc pass {check text} {
  puts [format "ok    %-14s %s" $check $text]
}

# Anything that can't be read ends the check with a miss
if {[catch {

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set design [env_or DESIGN [file join $build_dir placed.odb]]
set stage  [env_or STAGE placed]
set chains [env_or CHAINS 0]
if {$stage ni {placed final}} { error "STAGE must be placed or final" }
if {![file exists $design]} { error "design $design is missing" }

if {[file extension $design] eq ".def"} {
  read_physical_libraries
  read_def $design
} else {
  read_db $design
}

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set tolerance_dbu 1

proc um {value} { return [format %.3f [microns $value]] }

# Locked routing limit of the level
set limits_file [file join $root_dir signoff $level.limits.toml]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits_text -> locked_top_layer]} {
  error "no top_layer in $limits_file"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ============================================================================
# Utilization
# ============================================================================
# Standard cells (taps, ties, buffers and clock tree included, no fill or
# decap) and macros over the core. After global placement the clock tree and
# the SRAM hold buffers are still to come, so the band reaches down by the
# area that the floorplan reserved for them.
set cell_area  0.0
set logic_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![$iterm isClocked]} { incr macro_inputs }
    }
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} { set logic_area [expr {$logic_area + $area}] }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set high [expr {$target_utilization + $utilization_tolerance}]
set low  [expr {$target_utilization - $utilization_tolerance}]
if {$stage eq "placed"} {
  set hold_area [expr {$macro_inputs * $hold_buffers_per_input * [microns [[$db findMaster $hold_buffer_cell] getWidth]] * [microns [[$db findMaster $hold_buffer_cell] getHeight]]}]
  set reserved [expr {($tree_repair_allowance * $logic_area + $hold_area) / $core_area}]
  set low [expr {$low - $reserved}]
}
set text [format "%.1f%% against %.0f%% (%s band %.1f%% to %.1f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] $stage [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { miss utilization $text } else { pass utilization $text }

# ============================================================================
# Macros
# ============================================================================
proc lane_index {name} {
  if {[regexp -nocase {lane[^0-9]*([0-9]+)} $name -> index]} { return $index }
  if {[regexp {\[([0-9]+)\]} $name -> index]} { return $index }
  return ""
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# West to east order, orientation and pin edge of each macro
set keepout [dbu $macro_keepout]
set row_macros {}
if {[llength $macros] != [llength $macro_row]} {
  miss macros "[llength $macros] macros against a row of [llength $macro_row]"
}
foreach inst $macros {
  set lane [lane_index [$inst getName]]
  if {$lane eq ""} { miss macros "no lane index in [$inst getName]"; continue }
  lappend row_macros [list [[$inst getBBox] xMin] $lane $inst]
}
set row_macros [lsort -integer -index 0 $row_macros]

set position 0
set pin_edges {}
foreach entry $row_macros {
  lassign $entry x lane inst
  lassign [lindex $macro_row $position] planned_lane planned_orient
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$lane != $planned_lane} { miss orientation "position $position holds lane $lane, planned $planned_lane" }
  if {$orient ne $planned_orient} {
    miss orientation "lane $lane is $orient, planned $planned_orient"
  } else {
    pass orientation "lane $lane $orient"
  }
  if {[$box yMin] != [$core yMin]} { miss macros "lane $lane is not flush with the south core edge" }

  # Pin edge from the signal pins' shapes
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] <= $tolerance_dbu} { incr west }
    if {[$box xMax] - [$pin xMax] <= $tolerance_dbu} { incr east }
  }
  set edge [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "mixed")}]
  lappend pin_edges $edge

  # Keep-out: no row and no cell inside it
  set zone [odb::Rect [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $zone]} { incr rows_inside }
  }
  set cells_inside 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
    if {[overlaps [$other getBBox] $zone]} { incr cells_inside }
  }
  # Global placement leaves some cells over obstacles until legalization, so
  # only rows count then
  if {$stage eq "placed"} {
    set text "lane $lane: no rows within [format %.2f $macro_keepout] um ($cells_inside cells there before legalization)"
    set cells_inside 0
  } else {
    set text "lane $lane: no rows or cells within [format %.2f $macro_keepout] um"
  }
  if {$rows_inside || $cells_inside} {
    miss keep-out "lane $lane: $rows_inside rows and $cells_inside cells within [format %.2f $macro_keepout] um"
  } else {
    pass keep-out $text
  }
  incr position
}

# Pairs: mirrored, pins facing their channel of the planned width
for {set first 0} {$first + 1 < [llength $row_macros]} {incr first 2} {
  set left  [lindex $row_macros $first 2]
  set right [lindex $row_macros [expr {$first + 1}] 2]
  set lanes "[lindex $row_macros $first 1] and [lindex $row_macros [expr {$first + 1}] 1]"
  set mirrored [expr {[lsort [list [$left getOrient] [$right getOrient]]] in {{MY R0} {MX R180}}}]
  set facing [expr {[lindex $pin_edges $first] eq "east" && [lindex $pin_edges [expr {$first + 1}]] eq "west"}]
  if {!$mirrored || !$facing} {
    miss orientation "lanes $lanes: mirrored $mirrored, pins facing the channel $facing ([lindex $pin_edges $first], [lindex $pin_edges [expr {$first + 1}]])"
  } else {
    pass orientation "lanes $lanes mirrored, pins face the channel"
  }
  set width [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {abs($width - [dbu $channel_width]) > $tolerance_dbu} {
    miss channel "lanes $lanes: [um $width] um against $channel_width um"
  } else {
    pass channel "lanes $lanes: [um $width] um"
  }
}

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return $edges
}

proc bits_of {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $spec -> bus low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
  }
  if {[$block findBTerm $spec] ne "NULL"} { return [list $spec] }
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match "$spec\\\[*\\\]" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

set record [file join [file dirname $build_dir] [expr {$outline_from eq "" ? $level : $outline_from}] outline.tcl]
if {![file exists $record]} { error "outline record $record is missing" }
source $record

set planned {}
foreach row $pin_plan {
  lassign $row edge anchor specs
  set wrong {}
  set count 0
  foreach spec $specs {
    set names [bits_of $spec]
    if {![llength $names]} { miss pins "no port matches $spec" }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { miss pins "no port $name"; continue }
      dict set planned $name 1
      incr count
      if {$edge ni [pin_edge $bterm]} { lappend wrong "$name ([pin_edge $bterm])" }
      if {$anchor eq "sum_band" && [string match *\[*\] $name]} {
        regexp {\[([0-9]+)\]$} $name -> bit
        set box [$bterm getBBox]
        set expected [dbu [expr {$sum_band_bottom + $bit * $sum_band_pitch}]]
        if {abs(([$box yMin] + [$box yMax]) / 2 - $expected) > $tolerance_dbu} { lappend wrong "$name (height)" }
      }
    }
  }
  if {[llength $wrong]} {
    miss pins "$edge $anchor: [llength $wrong] misplaced, such as [lrange $wrong 0 4]"
  } else {
    pass pins "$edge $anchor: $count pins"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$bterm getName]]} { miss pins "port [$bterm getName] is in no group of the plan" }
}
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
  set box [$clock getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
  if {$offset > [dbu $pin_pitch_vertical]} { miss pins "clk is [um $offset] um off the middle of the north edge" }
}

# ============================================================================
# Scan
# ============================================================================
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "no scan enable net $scan_enable_port" }

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Nets of the scan enable's repeater tree, with the enable's polarity
set tree [list $scan_enable 0]
set enable_nets {}
while {[llength $tree]} {
  set tree [lassign $tree net inverted]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
    set flip [string match INV* [[$inst getMaster] getName]]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend tree [$out getNet] [expr {$inverted ^ $flip}] }
    }
  }
}
proc on_enable {iterm} {
  set net [$iterm getNet]
  return [expr {[dict exists $::enable_nets $net] && ![dict get $::enable_nets $net]}]
}

# The flop whose output feeds a net, through buffers
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [expr {[[$driver getMTerm] getName] eq "QN" ? $inst : ""}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan_flops {}
set off_enable 0
set looped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin $name] ne "" || [regexp {^(DFF|DHL)} $name]} { lappend plain [$inst getName]; continue }
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
    if {![on_enable [$inst findITerm SE]]} { incr off_enable }
    if {[source_flop [[$inst findITerm SI] getNet]] eq $inst} { incr looped }
  } elseif {[string match ICG* $name]} {
    if {![on_enable [$inst findITerm SE]]} { incr off_enable }
  }
}
if {[llength $plain]} {
  miss scan "[llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
} else {
  pass scan "[llength $scan_flops] scan flip-flops, no DFFHQN left"
}
if {$off_enable} { miss scan "$off_enable scan flops or clock gates off $scan_enable_port" }

# Chains run from scan_in[k] to scan_out[k] through SI and QN, across
# buffers and inverters. A chain ends at the gate that holds its output low
# while the scan enable is low: an AND whose other input is on the enable.
proc output_gate_port {gate} {
  set enabled 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [on_enable $iterm]} { set enabled 1 }
  }
  if {!$enabled} { return "" }
  set net [[$gate findITerm Y] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    set net $next
  }
  return ""
}

proc next_scan_flop {net {depth 0}} {
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    if {[string match AND* $master]} {
      set port [output_gate_port $inst]
      if {[string match scan_out* $port]} { return [list gated $port] }
    }
    if {[is_repeater $inst]} { lappend repeaters $inst }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  if {$depth > 20} { return {} }
  foreach inst $repeaters {
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set found [next_scan_flop [$out getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

if {$looped == [llength $scan_flops] && $looped > 0} {
  set chain_text "not stitched: every scan input is fed from its own output"
  if {$chains} { miss chains $chain_text } else { pass chains "$chain_text (chains not asked for)" }
} elseif {$looped} {
  miss chains "$looped scan flops not on a chain"
} else {
  set on_chain 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    set kind ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set step [next_scan_flop $net]
      if {[lindex $step 0] eq "flop"} {
        incr length
        set net [[[lindex $step 1] findITerm QN] getNet]
      } else {
        set end [lindex $step 1]
        set kind [lindex $step 0]
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      miss chains "chain $index ends at '$end' after $length flops"
    } elseif {$kind ne "gated"} {
      miss chains "chain $index reaches $end without a gate on $scan_enable_port"
    } else {
      pass chains "chain $index: $length flops, output gated by $scan_enable_port"
    }
    incr on_chain $length
  }
  if {$on_chain != [llength $scan_flops]} { miss chains "$on_chain of [llength $scan_flops] scan flops on chains" }
}

# ============================================================================
# Routing layers
# ============================================================================
set top_level [[$tech findLayer $locked_top_layer] getRoutingLevel]
set planned_top [lindex [split $routing_layers -] 1]
if {[[$tech findLayer $planned_top] getRoutingLevel] > $top_level || [[$tech findLayer $top_layer] getRoutingLevel] > $top_level} {
  miss layers "settings reach $planned_top / $top_layer above $locked_top_layer"
}
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
      if {[$layer getRoutingLevel] > $top_level} { lappend above "supply [$net getName]"; break }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} continue
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} { lappend above "net [$net getName]"; break }
    }
  }
}
if {[llength $above]} {
  miss layers "[llength $above] objects above $locked_top_layer, such as [lrange $above 0 4]"
} else {
  pass layers "nothing above $locked_top_layer"
}

} error]} {
  puts "MISS  unreadable   $error"
  exit 2
}

if {$misses} {
  puts "floorplan check of $level: $misses misses"
  exit 1
}
puts "floorplan check of $level: all targets met"
