# ============================================================================
# spares.tcl  Spare gates for metal-only changes
# ============================================================================

# Each site gets one cluster of the level's spare mix and one tie cell that
# holds every spare input low. Outputs stay open. The sites are named by
# region: spine FRACTION (at that share of the rows' width, halfway up the
# spine), free FRACTION (in the free region west of the north row, at that
# share of its height), and east or west ROW (in that edge column, halfway
# up the north or south row).
set spare_tie_cell TIELOx1_ASAP7_75t_R

set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend block_boxes [$inst getBBox] }
}
set core [$block getCoreArea]
set south_top ""
set north_bottom ""
set rows_lx ""
set rows_ux ""
foreach box $block_boxes {
  if {$south_top eq "" || [$box yMax] < $south_top} { set south_top [$box yMax] }
  if {$north_bottom eq "" || [$box yMin] > $north_bottom} { set north_bottom [$box yMin] }
  if {$rows_lx eq "" || [$box xMin] < $rows_lx} { set rows_lx [$box xMin] }
  if {$rows_ux eq "" || [$box xMax] > $rows_ux} { set rows_ux [$box xMax] }
}
if {$north_bottom <= $south_top} { error "spare cells: the level has no spine between two rows" }

proc row_boxes {side} {
  set found {}
  foreach box $::block_boxes {
    if {($side eq "north") == ([$box yMin] >= $::north_bottom)} { lappend found $box }
  }
  return $found
}

proc row_span {side} {
  set boxes [row_boxes $side]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $lx $ly $ux $uy]
}

proc spare_site {spec} {
  lassign $spec region where
  set core $::core
  switch $region {
    spine {
      set x [expr {$::rows_lx + $where * ($::rows_ux - $::rows_lx)}]
      set y [expr {($::south_top + $::north_bottom) / 2}]
    }
    free {
      lassign [row_span north] lx ly ux uy
      set x [expr {([$core xMin] + $lx) / 2}]
      set y [expr {$ly + $where * ($uy - $ly)}]
    }
    east - west {
      lassign [row_span $where] lx ly ux uy
      set x [expr {$region eq "east" ? ($::rows_ux + [$core xMax]) / 2 : ([$core xMin] + $lx) / 2}]
      set y [expr {($ly + $uy) / 2}]
    }
    default { error "spare cells: unknown region $region" }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} { error "spare cells: no $spare_tie_cell" }
set spare_count 0
set spare_instances {}
set spare_targets {}
set site_index 0
foreach spec $spare_sites {
  lassign [spare_site $spec] x y
  set tie [odb::dbInst_create $block $tie_master spare_tie_$site_index]
  set tie_net [odb::dbNet_create $block spare_low_$site_index]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set offset 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spare cells: no $cell" }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${site_index}_$spare_count]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      set offset [expr {$offset + [$master getWidth]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      lappend spare_instances $inst
      dict set spare_targets [$inst getName] [list $x $y]
      incr spare_count
    }
  }
  $tie_net setDoNotTouch 1
  lappend spare_instances $tie
  dict set spare_targets [$tie getName] [list $x $y]
  incr site_index
}
global_connect
foreach inst $spare_instances { $inst setDoNotTouch 1 }
puts "spare cells: $spare_count gates and $site_index ties at [llength $spare_sites] sites"

# Spare cells by site after legalization, each within reach of its site
proc report_spares {file reach} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-22s %-24s %10s %10s %10s" cell master "x (um)" "y (um)" "moved (um)"]
  set far {}
  dict for {name target} $::spare_targets {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set moved [microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]
    puts $out [format "%-22s %-24s %10.3f %10.3f %10.2f" $name [[$inst getMaster] getName] [microns $x] [microns $y] $moved]
    if {$moved > $reach} { lappend far $name }
  }
  close $out
  return $far
}
