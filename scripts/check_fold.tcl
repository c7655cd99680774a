# ============================================================================
# check_fold.tcl  Folded top against its floorplan table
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

if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) wdec_fold }
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
if {![info exists floorplan_style] || $floorplan_style ne "fold"} { error "$level is no folded top" }

set design [env_or DESIGN [file join $build_dir placed.odb]]
if {![file exists $design]} { error "design $design is missing" }
if {[file extension $design] eq ".def"} {
  read_physical_libraries
  read_def $design
} else {
  read_db $design
}

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { return [format %.3f [microns $value]] }

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# Grid residue of a coordinate in um, rounded to the nanometre
proc residue {value step} {
  set units [expr {round($value * 1000)}]
  set grid  [expr {round($step * 1000)}]
  return [expr {($units % $grid) / 1000.0}]
}

# ============================================================================
# Rows and orientations
# ============================================================================
set north [lindex [lsearch -inline -index 0 $fold_rows north] 2]
set south [lindex [lsearch -inline -index 0 $fold_rows south] 2]
set wanted_orientation {}
foreach row $fold_rows {
  lassign $row side orientation names
  foreach name $names { dict set wanted_orientation $name $orientation }
}

set placed_blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr placed_blocks
  set name [$inst getName]
  if {![dict exists $wanted_orientation $name]} { miss rows "$name stands in no row"; continue }
  if {[$inst getOrient] ne [dict get $wanted_orientation $name]} {
    miss orientation "$name is [$inst getOrient], planned [dict get $wanted_orientation $name]"
  }
}
if {$placed_blocks != [dict size $wanted_orientation]} { miss rows "$placed_blocks blocks placed, [dict size $wanted_orientation] planned" }

set south_top    [tcl::mathfunc::max {*}[lmap name $south {[[inst_of $name] getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap name $north {[[inst_of $name] getBBox] yMin}]]
foreach name $south {
  if {[[[inst_of $name] getBBox] yMin] != [$core yMin]} { miss rows "$name does not stand on the core's south edge" }
}
if {$north_bottom <= $south_top} { miss rows "the north row does not stand above the south row" }

foreach row [list $north $south] {
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[inst_of [lindex $row [expr {$index - 1}]]] getBBox]
    set east [[inst_of [lindex $row $index]] getBBox]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$channel > $channel_limit || $channel < 2 * $block_halo} {
      miss channels "[lindex $row [expr {$index - 1}]] to [lindex $row $index]: [format %.3f $channel] um, limit $channel_limit"
    } else {
      lappend channel_widths [format %.3f $channel]
    }
  }
}
pass channels "plain channels of [join $channel_widths {, }] um, limit $channel_limit um"

set north_east [[[inst_of [lindex $north end]] getBBox] xMax]
set south_east [[[inst_of [lindex $south end]] getBBox] xMax]
if {abs($north_east - $south_east) > [dbu 0.05]} { miss rows "the rows' east edges differ by [um [expr {$north_east - $south_east}]] um" }

# Origins off the block grid by the offsets that keep mirrored pins on track
foreach name [concat $north $south] {
  set inst [inst_of $name]
  set box  [$inst getBBox]
  set wanted_x 0.0
  set wanted_y 0.0
  if {[$inst getOrient] eq "MX"} { set wanted_y 0.024 }
  if {[$inst getOrient] eq "MY"} { set wanted_x [dict get {wdec_stage 0.030 wdec_scale 0.018} [[$inst getMaster] getName]] }
  set got_x [residue [microns [$box xMin]] 0.048]
  set got_y [residue [microns [$box yMin]] 0.048]
  if {abs($got_x - $wanted_x) > 1e-6 || abs($got_y - $wanted_y) > 1e-6} {
    miss origins "$name at [um [$box xMin]] [um [$box yMin]] is $got_x, $got_y off the 0.048 um grid, planned $wanted_x, $wanted_y"
  }
}
pass rows "north row [join $north {, }] and south row [join $south {, }], west to east"

# ============================================================================
# Partition pins
# ============================================================================
# Every signal pin lies on a track of the top, and every pin but the partial
# sum, the engine bus and scan faces the spine
set off_track {}
set away {}
set pin_count 0
foreach name [concat $north $south] {
  set inst [inst_of $name]
  set box  [$inst getBBox]
  set facing [expr {[lsearch $north $name] >= 0 ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pin_count
    set pin [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set across [expr {$layer eq "M4" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {abs([residue [microns $across] 0.048] - 0.012) > 1e-6} { lappend off_track "$name/[$mterm getName]" }
    if {[regexp {^(sum_|me_|scan_)} [$mterm getName]]} continue
    if {[$pin yMin] > $facing || [$pin yMax] < $facing} { lappend away "$name/[$mterm getName]" }
  }
}
if {[llength $off_track]} { miss tracks "[llength $off_track] partition pins off the top's tracks, such as [lrange $off_track 0 4]" } else {
  pass tracks "$pin_count partition pins on the top's M4 and M5 tracks in both rows"
}
if {[llength $away]} { miss spine "[llength $away] code, write, stall, reset or clock pins do not face the spine, such as [lrange $away 0 4]" } else {
  pass spine "every code, write, stall, reset and clock pin faces the spine"
}

# ============================================================================
# Spine and columns
# ============================================================================
set tech [$db getTech]
set tracks_per_um 0.0
foreach {layer strap_share} $strip_layers {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
  set tracks_per_um [expr {$tracks_per_um + (1 - $strap_share) / $pitch}]
}
set spine_needed [expr {$strip_crossing_nets / ($strip_track_fill * (1 - $router_adjustment) * $tracks_per_um)}]
set spine [microns [expr {$north_bottom - $south_top}]]
if {$spine + 0.05 < $spine_needed} { miss spine "spine [format %.3f $spine] um, [format %.1f $spine_needed] um needed for $strip_crossing_nets nets" } else {
  pass spine "spine [format %.3f $spine] um across the full width, [format %.1f $spine_needed] um needed for $strip_crossing_nets nets"
}

set rows_ux [expr {max($north_east, $south_east)}]
set east_column [microns [expr {[$core xMax] - $rows_ux}]]
set west_column [microns [expr {[[[inst_of [lindex $south 0]] getBBox] xMin] - [$core xMin]}]]
lassign $edge_columns planned_west planned_east
if {$east_column + 0.06 < $planned_east} { miss columns "east column [format %.3f $east_column] um, planned $planned_east" }
if {$west_column + 0.06 < $planned_west} { miss columns "west column [format %.3f $west_column] um, planned $planned_west" }

# Each unit's registers in its region
proc registers_outside {pattern lx ly ux uy} {
  set outside {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < $lx || [$box xMax] > $ux || [$box yMin] < $ly || [$box yMax] > $uy} { lappend outside [$inst getName] }
  }
  if {!$count} { error "no register matches $pattern" }
  return [list $count $outside]
}

set turn_rows [list $rows_ux [$core yMin] [$core xMax] [$core yMax]]
lassign [registers_outside "^$turn_unit\\.g_value" {*}$turn_rows] count outside
if {[llength $outside]} { miss columns "[llength $outside] of $count turn registers and clock gates outside the east column" } else {
  pass columns "east column [format %.3f $east_column] um holds all $count turn registers and clock gates, west column [format %.3f $west_column] um"
}
lassign [registers_outside {^u_code_skew\.} [$core xMin] $south_top [$core xMax] $north_bottom] count outside
if {[llength $outside]} { miss spine "[llength $outside] of $count code skew registers outside the spine" }
lassign [registers_outside {^stall_mid} [$core xMin] $south_top [$core xMax] $north_bottom] count outside
if {[llength $outside]} { miss spine "the stall register stands outside the spine" }
set free_ux [[[inst_of [lindex $north 0]] getBBox] xMin]
lassign [registers_outside {^u_ingress\.} [$core xMin] $south_top $free_ux [$core yMax]] count outside
if {[llength $outside]} { miss free "[llength $outside] of $count ingress registers outside the free region and the spine west of it" } else {
  pass free "all $count ingress registers in the free region or the spine west of u_stage0"
}

# ============================================================================
# Die pins
# ============================================================================
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getBBox]
}

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Ports, edge and span along it: free (over the free region), spine, or a
# partition's own span
set pin_rules {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^in_}                        { dict set pin_rules $name {north free} }
    {^me_}                        { dict set pin_rules $name [list west partition [lindex $south 0]] }
    {^(reg_|cfg_clk|cfg_rst_n|rst_n)} { dict set pin_rules $name {south any} }
    {^clk$}                       { dict set pin_rules $name {end spine} }
  }
}
# Scan ports of chains through a partition stand beside its scan pins
foreach name [concat $north $south] {
  set inst [inst_of $name]
  set edge [expr {[lsearch $north $name] >= 0 ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} continue
    foreach bterm [[$iterm getNet] getBTerms] { dict set pin_rules [$bterm getName] [list $edge partition $name] }
  }
}

set wrong {}
set checked 0
dict for {name rule} $pin_rules {
  lassign $rule edge span partition
  set box [pin_box $name]
  set on [pin_edge $box]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  incr checked
  if {$edge eq "end"} {
    if {$on ni {west east} || $cy < $south_top || $cy > $north_bottom} { lappend wrong "$name on $on at [um $cx] [um $cy]" }
    continue
  }
  if {$on ne $edge} { lappend wrong "$name on the $on edge, planned $edge"; continue }
  switch $span {
    free { if {$cx > $free_ux} { lappend wrong "$name at x [um $cx], east of the free region" } }
    partition {
      set pbox [[inst_of $partition] getBBox]
      if {$edge in {north south}} {
        if {$cx < [$pbox xMin] || $cx > [$pbox xMax]} { lappend wrong "$name at x [um $cx], outside $partition" }
      } elseif {$cy < [$pbox yMin] || $cy > [$pbox yMax]} { lappend wrong "$name at y [um $cy], beside no part of $partition" }
    }
  }
}
if {[llength $wrong]} { miss pins "[llength $wrong] ports off their planned edge or span, such as [lrange $wrong 0 4]" } else {
  pass pins "$checked ports on their planned edges: in_* north over the free region, me_* west beside [lindex $south 0], register port and resets south, clk at an end of the spine, scan beside their partitions"
}

# ============================================================================
# Spare cells
# ============================================================================
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} { lappend spares $inst }
}
set wanted 0
foreach {cell count} $spare_mix { incr wanted [expr {$count * [llength $spare_sites]}] }

# A metal-only stepping names the spare pins that it used (SPARE_EDITS, the
# stage's edit list); each must be on the net that the list gives it
set used_pins {}
if {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""} {
  source $::env(SPARE_EDITS)
  foreach edit $stepping_edits {
    lassign $edit name pin net
    if {[regexp {^spare_[0-9]+_[0-9]+$} $name]} { dict set used_pins $name $pin $net }
  }
}
set faults {}
set mix {}
foreach inst $spares {
  dict incr mix [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $used_pins [$inst getName] $pin]} {
      set planned [dict get $used_pins [$inst getName] $pin]
      if {$net eq "NULL" || [$net getName] ne $planned} { lappend faults "[$inst getName] $pin not on $planned" }
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend faults "[$inst getName] output connected" }
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { lappend faults "[$inst getName] input [[$iterm getMTerm] getName] not tied" }
    }
  }
  set box [$inst getBBox]
  set in_spine [expr {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
  set in_free  [expr {[$box xMax] <= $free_ux && [$box yMin] >= $north_bottom}]
  set in_column [expr {[$box xMin] >= $rows_ux || [$box xMax] <= [[[inst_of [lindex $south 0]] getBBox] xMin]}]
  if {!($in_spine || $in_free || $in_column)} { lappend faults "[$inst getName] outside the spine, the free region and the columns" }
}
if {[llength $spares] != $wanted} { miss spares "[llength $spares] spare gates, planned $wanted" }
if {[llength $faults]} { miss spares "[llength $faults] faults, such as [lrange $faults 0 4]" } else {
  pass spares "[llength $spares] spare gates ([join [lmap {cell count} $mix {format "%d %s" $count [regsub {_ASAP7_75t_R$} $cell {}]}] {, }]), [dict size $used_pins] used as the edit list gives them, the others' inputs tied and outputs open"
}

} error]} {
  puts "MISS  unreadable     $error"
  exit 2
}

if {$misses} {
  puts "floorplan check of $level: $misses misses"
  exit 1
}
puts "floorplan check of $level: all targets met"
