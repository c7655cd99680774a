# ============================================================================
# place.tcl  Timing-driven global placement and its entry checks
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 4_pdn
bar_cells

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports [file join $build_dir reports]
set failures {}

# Misses are collected. With STRICT set, the run ends after the first group
# of checks that finds one.
proc miss {text} {
  lappend ::failures $text
  puts "MISS: $text"
}

proc stop_on_misses {} {
  if {$::strict && [llength $::failures]} {
    puts "placement stopped: [llength $::failures] misses"
    exit 1
  }
}

source $rc_script
set_routing_layers -signal $routing_layers

# ============================================================================
# Constraints
# ============================================================================
# Every object that a constraint names must exist, so warnings of objects not
# found, or of commands left with nothing to act on, count as misses.
proc read_checked_sdc {file mode} {
  if {![file exists $file]} {
    miss "$mode constraints $file are missing"
    return
  }
  tee -variable text [list read_sdc -mode $mode $file]
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|does nothing|matches nothing|no objects|empty} $line]} {
      miss "$mode constraints: $line"
    }
  }
}

proc check_constraints {mode} {
  set file [file join $::reports check_setup_$mode.rpt]
  tee -variable text -quiet { check_setup -verbose }
  set out [open $file w]
  puts $out $text
  close $out
  set warnings [regexp -all -inline -line {^Warning: .*$} $text]
  foreach warning $warnings { miss "$mode: $warning" }
  if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} { set count 0 }
  puts "$mode: [llength $warnings] setup warnings, $count unconstrained endpoints (see $file)"
}

read_checked_sdc $sdc_func func
set_mode func
check_constraints func

# ============================================================================
# Macros
# ============================================================================
# Placement legality of the macros alone, since the standard cells are not yet
# placed: fixed, inside the core, on the manufacturing grid, clear of each
# other and of every row, and each signal pin on a track of its layer.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [$tech getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { miss "macro $name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        miss "macro $name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
        miss "row [$row getName] runs under macro $name"
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          set tracks [$block findTrackGrid $layer]
          if {$tracks eq "NULL"} { miss "no tracks on [$layer getName]"; continue }
          set pin_box [$iterm getBBox]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set lines [$tracks getGridY]
          } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set lines [$tracks getGridX]
          }
          if {[lsearch -exact -integer -sorted $lines $centre] < 0} {
            miss "pin $name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
          }
        }
      }
    }
  }
  puts "macros checked: [llength $macros]"
}

check_macros

# ============================================================================
# Supplies
# ============================================================================
# Every supply pin must be on a net of its kind, and each supply net whole.
# Once cells are spread but not yet legal, their pins miss the rails, so the
# grid is then checked without them.
proc check_supplies {stage {grid_only 0}} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} { miss "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$loose > 10} { miss "$stage: [expr {$loose - 10}] more loose supply pins" }
  foreach net {VDD VSS} {
    set command [list check_power_grid -net $net -error_file [file join $::reports grid_${stage}_$net.rpt]]
    if {$grid_only} { lappend command -floorplanning }
    if {[catch $command error]} {
      miss "$stage: supply net $net is not whole ($error)"
    }
  }
}

check_supplies before_placement
stop_on_misses

# ============================================================================
# Ties at partition pins
# ============================================================================
# A constant into a row of partition pins, such as the first partition's
# partial sum, comes from one tie cell. Left so, repair splits it into a
# tie and a buffer a pin, spread wherever rows are free, and each wire runs
# round the partition. Here each run of pins along one edge gets a tie of
# its own beside the run, on the nearest row, and its net is held so that
# repair leaves it.
set tie_group_size 16

proc nearest_free_site {x y width} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x + [dbu 6.0] || [$box xMax] < $x - [dbu 6.0]} continue
    set site_width [[$row getSite] getWidth]
    set cx [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set cx [expr {max([$box xMin] + 2 * $site_width, min($cx, [$box xMax] - $width - 2 * $site_width))}]
    set distance [expr {abs([$box yMin] - $y) + abs($cx - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

set tie_groups 0
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  # Partition pins only; other loads stay on the tie
  set loads [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {![llength $loads]} continue

  # Loads by partition, in order along the edge
  set by_block {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    dict lappend by_block [[$iterm getInst] getName] [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  set count 0
  dict for {name pins} $by_block {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group_size} {
      set group [lrange $pins $first [expr {$first + $tie_group_size - 1}]]
      set ys [lmap pin $group {lindex $pin 0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set x [lindex $group 0 1]
      set tie [odb::dbInst_create $block $master "[$inst getName]_edge_$count"]
      set tie_net [odb::dbNet_create $block "[$net getName]_edge_$count"]
      [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
      foreach pin $group {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $tie_net
      }
      # Beside the run, on a free site of the nearest row
      set site [nearest_free_site $x $y [$master getWidth]]
      if {$site eq ""} { miss "no row near [$tie getName]" ; continue }
      lassign $site sx sy orient
      while {[dict exists $taken "$sx $sy"]} { set sx [expr {$sx + [$master getWidth]}] }
      dict set taken "$sx $sy" 1
      $tie setOrient $orient
      $tie setLocation $sx $sy
      $tie setPlacementStatus FIRM
      $tie_net setDoNotTouch 1
      incr count
      incr tie_groups
    }
  }
  if {![llength [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "ties beside partition pins: $tie_groups"
global_connect

# ============================================================================
# Global placement
# ============================================================================
set start [clock seconds]
if {![info exists place_options]} { set place_options {} }
global_placement -timing_driven -density $place_density {*}$place_options
set place_seconds [expr {[clock seconds] - $start}]

# The top's inclusive fences guide global placement only. Detailed
# placement keeps every other cell out of a fence, so once the strip was
# fenced over its length the port buffers, the repair buffers and the
# unfenced logic went into the gaps between fences, up to 230 um from
# their pins. The fences go once the cells have their places, and their
# boxes are kept for the report.
set guide_boxes {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "INCLUSIVE"} continue
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach group [$region getGroups] {
    dict set guide_boxes [$region getName] [list $boxes [lmap inst [$group getInsts] {$inst getName}]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
if {[dict size $guide_boxes]} { puts "fences lifted after global placement: [dict keys $guide_boxes]" }

# ============================================================================
# Scan chains
# ============================================================================
source [file join $flow_dir scan_stitch.tcl]

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches must meet a repeater rather than logic. An input
# that drives anything but one repeater gets a buffer behind it, and an
# output driven by logic, such as a scan output gate, gets one in front of
# it. The port's own net is then held, so that later repairs buffer behind
# the port buffer and never hang logic on the port again.
set port_buffer_cell BUFx4_ASAP7_75t_R

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# A port that meets partition pins alone, such as a partition's scan port or
# the engine bus
proc port_meets_partitions_only {bterm} {
  set insts [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {![llength $insts]} { return 0 }
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} { return 0 }
  }
  return 1
}

proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { lappend loads [$iterm getInst] }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads]} { return 0 }
    return [expr {[llength $loads] > 1 || ![is_repeater [lindex $loads 0]]}]
  }
  if {[llength $drivers] != 1} { return 0 }
  set driver [lindex $drivers 0]
  return [expr {![is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}

proc switching_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] != 1} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [dict exists $::clock_ports [$bterm getName]]} continue
    lappend ports $bterm
  }
  return $ports
}

# Each buffer starts at its pin, pulled into the core, so that the held net
# stays short
proc pin_spot {bterm} {
  set pin  [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [microns $x] [microns $y]]
}

set port_buffers {}
set partition_port_nets 0
foreach bterm [switching_ports] {
  if {[port_meets_partitions_only $bterm]} { incr partition_port_nets }
  if {![port_meets_logic $bterm]} continue
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [pin_spot $bterm] -buffer_name port_buffer -net_name port_net]
  lappend port_buffers [get_full_name $buffer]
}
# A port that meets a partition pin gets its buffer too, beside the die pin
# in the edge columns or the nearest rows; the net from that buffer to the
# partition pin stays free, since the partition's input hold counts from the
# top's clock and only the top can add delay there.
foreach bterm [switching_ports] {
  set_dont_touch [get_nets [[$bterm getNet] getName]]
}
# With hold_partition_outputs set, an output that a partition drives keeps
# the net from the partition pin to the repeater at its port as well, so that no
# repair pads it. The partition's register stands at its pin, and its
# clock-to-output at FF holds the die pin on its own; padding estimated
# before the wires are extracted cost the engine bus outputs two buffers
# (82 ps at SS) of a 264 ps window in the 1.2 GHz grade's first layout.
if {[info exists hold_partition_outputs] && $hold_partition_outputs} {
  set held 0
  foreach bterm [switching_ports] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set inner [[[$driver getInst] findITerm A] getNet]
    if {$inner eq "NULL"} continue
    set source [$inner getFirstOutput]
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} continue
    set_dont_touch [get_nets [$inner getName]]
    incr held
  }
  puts "partition outputs held from the partition pin to the port buffer: $held"
}
puts "ports that meet partition pins, buffered: $partition_port_nets"
puts "port buffers: [llength $port_buffers] ([lrange $port_buffers 0 9])"

# ============================================================================
# Electrical repair and legalization
# ============================================================================
# Wide enables, such as the registered stall that opens every clock gate of a
# partition, leave placement without buffers. They are buffered here against
# the libraries' slew, capacitance and fanout limits before the cells are
# legalized. Timing repair waits for the clock tree.
estimate_parasitics -placement
# Both modes hold the scan enable by case analysis, so its tree has no slew
# for repair to see. At the top its tree spans the strip, and on the routed
# top up to 47 scan-enable pins took 334 to 412 ps at SS against the
# library's 320 ps: timing-driven placement had left one BUFx8 at x = 285 um
# driving 33 pins spread from x = 128 um. The top's scan enable therefore
# loses those buffers (its port buffer stays) and is buffered again as a
# switching net, with a margin for the wires still to come. The partitions'
# trees stayed under 285 ps.
proc scan_enable_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {![string match port_buffer* [$inst getName]]} { lappend found [$inst getName] }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

if {$level_kind eq "top"} {
  set stale [scan_enable_buffers $scan_enable_port]
  if {[llength $stale]} { remove_buffers {*}$stale }
  puts "scan enable buffers removed before its repair: [llength $stale]"
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports $scan_enable_port]
} else {
  repair_design
}

# Spare gates, on the levels that ask for them
if {[info exists spare_sites]} { source [file join $flow_dir spares.tcl] }
detailed_placement

# The pin channels' density caps guide global placement only. They go once
# the cells are legal, so that later steps can put the SRAM inputs' hold
# buffers into the channels and the legality check sees no cell under them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
if {[catch {check_placement -verbose} error]} {
  miss "placement is not legal ($error)"
}

check_supplies after_placement 1

if {[info exists spare_sites]} {
  set far [report_spares [file join $reports placed_spares.rpt] 15.0]
  if {[llength $far]} { miss "[llength $far] spare cells more than 15 um from their sites, such as [lrange $far 0 4]" }
}

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open [file join $reports placed_summary.rpt] w]
foreach {label value} [list \
    "placement runtime (s)"          $place_seconds \
    "standard cells with taps (um2)" [format %.1f $cell_area] \
    "macros (um2)"                   [format %.1f $macro_area] \
    "core (um2)"                     [format %.1f $core_area] \
    "utilization"                    [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
    "setup worst slack, slow (ps)"    [format %.1f [worst_slack -max]] \
    "setup TNS, slow corner (ps)"    [format %.1f [total_negative_slack -max]]] {
  puts $summary [format "%-34s %s" $label $value]
}
close $summary
puts [exec cat [file join $reports placed_summary.rpt]]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > [file join $reports placed_setup.rpt]
report_design_area
report_cell_usage -verbose > [file join $reports placed_cells.rpt]

# ----------------------------------------------------------------------------
# Top regions
# ----------------------------------------------------------------------------
# The strip is every row beside no partition in y: above the partitions,
# or between the rows of a folded top. Units are located by their
# registers, the only cells that keep their module's name.
if {$level_kind eq "top"} {
  set block_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend block_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
  }
  proc beside_partition {low high} {
    foreach span $::block_spans {
      if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 1 }
    }
    return 0
  }
  set strip_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![beside_partition [$box yMin] [$box yMax]]} { set strip_rows [expr {$strip_rows + [microns [$box dx]] * [microns [$box dy]]}] }
  }
  set strip_cells   0.0
  set lower_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![beside_partition $centre $centre]} {
      set strip_cells [expr {$strip_cells + [master_area $master]}]
    } else {
      set lower_cells [expr {$lower_cells + [master_area $master]}]
    }
  }

  set regions [open [file join $reports placed_regions.rpt] w]
  puts $regions [format "%-34s %.1f" "strip rows (um2)" $strip_rows]
  puts $regions [format "%-34s %.1f" "cells in the strip (um2)" $strip_cells]
  puts $regions [format "%-34s %.4f" "strip utilization" [expr {$strip_cells / $strip_rows}]]
  puts $regions [format "%-34s %.1f" "cells beside partitions (um2)" $lower_cells]

  # Fenced cells must lie in their fences. Placement adds its repeaters to
  # the fence of the cell that they serve.
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set inside 0
    set outside {}
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set held 0
      foreach fence [$region getBoundaries] {
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} { set held 1 }
      }
      if {$held} { incr inside } else { lappend outside [$inst getName] }
    }
    puts $regions [format "%-34s %d of %d cells inside" "fence [$region getName]" $inside [expr {$inside + [llength $outside]}]]
    if {[llength $outside]} { miss "[llength $outside] cells outside fence [$region getName], such as [lrange $outside 0 4]" }
  }

  # Cells of the fences that guided global placement, within their boxes
  # after legalization and repair (as placed, 1 um of slack)
  dict for {name entry} $guide_boxes {
    lassign $entry boxes names
    set inside 0
    foreach cell $names {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      foreach fence $boxes {
        lassign $fence fx0 fy0 fx1 fy1
        if {[$box xMin] >= $fx0 - [dbu 1] && [$box xMax] <= $fx1 + [dbu 1] && [$box yMin] >= $fy0 - [dbu 1] && [$box yMax] <= $fy1 + [dbu 1]} {
          incr inside
          break
        }
      }
    }
    puts $regions [format "%-34s %d of %d cells inside" "guide $name" $inside [llength $names]]
  }

  puts $regions [format "\n%-14s %6s %10s %10s %22s" unit registers "centre x" "centre y" "x, 5 to 95%"]
  foreach unit $placed_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]]} continue
      set box [$inst getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $xs]} { miss "no registers of unit $unit"; continue }
    set xs [lsort -real $xs]
    puts $regions [format "%-14s %6d %10.1f %10.1f %10.1f to %8.1f" $unit [llength $xs] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [lindex $xs [expr {[llength $xs] / 20}]] [lindex $xs [expr {[llength $xs] * 19 / 20}]]]
  }
  close $regions
  puts [exec cat [file join $reports placed_regions.rpt]]
}

save_stage placed

# ============================================================================
# Shift mode
# ============================================================================
read_checked_sdc $sdc_shift shift
set_mode shift
check_constraints shift

if {[llength $failures]} {
  puts "placement finished with [llength $failures] misses"
  if {$strict} { exit 1 }
} else {
  puts "placement finished with no misses"
}
