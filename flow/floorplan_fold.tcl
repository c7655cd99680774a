# ============================================================================
# floorplan_fold.tcl  Two rows of partitions about a spine
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {$level_kind ne "top" || ![info exists floorplan_style] || $floorplan_style ne "fold"} {
  error "$level is no folded top: its floorplan is floorplan_top.tcl or floorplan.tcl"
}
source [file join $flow_dir fences.tcl]

read_physical_libraries
read_timing_libraries
if {![file exists $netlist]} { error "netlist $netlist is missing" }
read_verilog $netlist
link_design $module

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set site   ""
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
if {$site eq ""} { error "site $site_name not found" }
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

proc round_um {value} {
  return [expr {round($value * 1000) / 1000.0}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ============================================================================
# Partitions by row
# ============================================================================
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] ni $partitions} { error "unexpected block [$inst getName] of [[$inst getMaster] getName]" }
  dict set blocks [$inst getName] $inst
}

set row_of {}
set orientation_of {}
foreach row $fold_rows {
  lassign $row side orientation names
  foreach name $names {
    if {![dict exists $blocks $name]} { error "row $side: no partition $name" }
    if {[dict exists $row_of $name]} { error "$name stands in two rows" }
    dict set row_of $name $side
    dict set orientation_of $name $orientation
  }
  dict set row_members $side [lmap name $names {dict get $blocks $name}]
}
if {[dict size $row_of] != [dict size $blocks]} {
  error "the rows hold [dict size $row_of] of [dict size $blocks] partitions"
}
set north_row [dict get $row_members north]
set south_row [dict get $row_members south]

set block_height [microns [[[lindex $north_row 0] getMaster] getHeight]]
dict for {name inst} $blocks {
  if {[microns [[$inst getMaster] getHeight]] != $block_height} {
    error "$name is not as tall as the other partitions, so the rows cannot face each other"
  }
}

# ----------------------------------------------------------------------------
# Partial-sum chain
# ----------------------------------------------------------------------------
# Each hop within a row is one net a bit. The north row runs west to east,
# the south row east to west, and the turn joins the north row's last
# partition to the south row's last through one register a bit.
proc bit_net {inst port bit} {
  set iterm [$inst findITerm "$port\[$bit\]"]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

set sum_bits 0
while {[[lindex $north_row 0] findITerm "$chain_output\[$sum_bits\]"] ne "NULL"} { incr sum_bits }
if {!$sum_bits} { error "no $chain_output bits on [[lindex $north_row 0] getName]" }

proc check_hop {from to} {
  for {set bit 0} {$bit < $::sum_bits} {incr bit} {
    set net [bit_net $from $::chain_output $bit]
    if {$net eq "NULL" || $net ne [bit_net $to $::chain_input $bit]} {
      error "[$from getName]/$::chain_output\[$bit\] does not drive [$to getName]/$::chain_input\[$bit\]"
    }
  }
}

for {set index 1} {$index < [llength $north_row]} {incr index} {
  check_hop [lindex $north_row [expr {$index - 1}]] [lindex $north_row $index]
}
for {set index [expr {[llength $south_row] - 1}]} {$index > 0} {incr index -1} {
  check_hop [lindex $south_row $index] [lindex $south_row [expr {$index - 1}]]
}

set turn_from [lindex $north_row end]
set turn_to   [lindex $south_row end]
set turn_registers {}
for {set bit 0} {$bit < $sum_bits} {incr bit} {
  set register [source_register [bit_net $turn_to $chain_input $bit]]
  if {$register eq "" || ![string match "$turn_unit.*" [$register getName]]} {
    error "[$turn_to getName]/$chain_input\[$bit\] is not driven by a register of $turn_unit"
  }
  set fed 0
  foreach iterm [[bit_net $turn_from $chain_output $bit] getITerms] {
    if {[string match "$turn_unit.*" [[$iterm getInst] getName]]} { set fed 1 }
  }
  if {!$fed} { error "[$turn_from getName]/$chain_output\[$bit\] does not reach $turn_unit" }
  lappend turn_registers $register
}
puts "partial sum: [lmap inst $north_row {$inst getName}], turn through [llength $turn_registers] registers,\
  [lmap inst [lreverse $south_row] {$inst getName}]"

# ============================================================================
# Area of the top's own cells
# ============================================================================
set cell_area  0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { error "scan twin $twin is not in the libraries" }
    set scan_delta [expr {$scan_delta + [master_area $twin_master] - $area}]
  }
}
set growth_area [expr {$tree_repair_allowance * ($cell_area + $scan_delta)}]
set tap [$db findMaster $tap_master]
if {$tap eq "NULL"} { error "tap cell $tap_master not found" }
set tap_area [master_area $tap]

# ============================================================================
# Outline
# ============================================================================
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $edge_columns west_column east_column
set core_lx $margin_left
set core_ly $margin_bottom
foreach {name value} [list west $core_lx south $core_ly] {
  if {abs([snap_up $value $block_grid] - $value) > 1e-6} {
    error "the $name core margin $value is off the $block_grid um grid"
  }
}

# Offset of a mirrored partition's origin from the block grid, in x and y
proc origin_offset {inst axis} {
  set orientation [dict get $::orientation_of [$inst getName]]
  if {![dict exists $::mirror_offsets $orientation]} { return 0.0 }
  lassign [dict get $::mirror_offsets $orientation] offset_axis value
  if {$offset_axis ne $axis} { return 0.0 }
  if {[llength $value] > 1} { return [dict get $value [[$inst getMaster] getName]] }
  return $value
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

# South row west to east from the west column, each origin on the block grid
# plus its offset
set placements {}
set channels   {}
set grid_x [round_um [snap_up [expr {$core_lx + $west_column}] $block_grid]]
set previous_ux ""
foreach inst $south_row {
  if {$previous_ux ne ""} {
    set grid_x [round_um [snap_up [expr {$previous_ux + $channel_width - [origin_offset $inst x] - 1e-9}] $block_grid]]
  }
  set x [round_um [expr {$grid_x + [origin_offset $inst x]}]]
  if {$previous_ux ne ""} { lappend channels [list south $previous_ux $x] }
  dict set placements [$inst getName] [list $x south]
  set previous_ux [round_um [expr {$x + [width_of $inst]}]]
}
set south_ux $previous_ux

# North row east to west, its east edge over the south row's last grid
# origin
set south_last_x [lindex [dict get $placements [[lindex $south_row end] getName]] 0]
set grid_x [round_um [snap_down [expr {$south_last_x - [origin_offset [lindex $south_row end] x]}] $block_grid]]
set following_lx ""
foreach inst [lreverse $north_row] {
  if {$following_lx ne ""} {
    set grid_x [round_um [snap_down [expr {$following_lx - $channel_width - [width_of $inst] - [origin_offset $inst x]}] $block_grid]]
  }
  set x [round_um [expr {$grid_x + [origin_offset $inst x]}]]
  if {$following_lx ne ""} { set channels [linsert $channels 0 [list north [round_um [expr {$x + [width_of $inst]}]] $following_lx]] }
  dict set placements [$inst getName] [list $x north]
  set following_lx $x
}
set north_ux [round_um [expr {[lindex [dict get $placements [[lindex $north_row end] getName]] 0] + [width_of [lindex $north_row end]]}]]
set free_ux  $following_lx
if {$free_ux - $core_lx < $west_column} { error "the north row leaves no free region" }

foreach channel $channels {
  lassign $channel side low high
  if {$high - $low > $channel_limit} { error "a $side channel is [expr {$high - $low}] um, over $channel_limit" }
}

set rows_ux [expr {max($south_ux, $north_ux)}]
set core_ux [round_um [expr {$core_lx + [snap_up [expr {$rows_ux + $east_column - $core_lx}] $site_width]}]]
set core_width [expr {$core_ux - $core_lx}]
set die_width  [round_um [expr {$core_ux + $margin_right}]]

# ----------------------------------------------------------------------------
# Spine height
# ----------------------------------------------------------------------------
set tracks_per_um 0.0
foreach {layer strap_share} $strip_layers {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
  set tracks_per_um [expr {$tracks_per_um + (1 - $strap_share) / $pitch}]
}
set usable_per_um [expr {(1 - $router_adjustment) * $tracks_per_um}]
set route_height  [expr {$strip_crossing_nets / ($strip_track_fill * $usable_per_um)}]

set spine_taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set spine_cells [expr {$cell_area + $scan_delta + $growth_area + $spine_taps * $tap_area}]
  set cell_height [expr {$spine_cells / ($strip_utilization * $core_width)}]
  set spine_taps  [expr {int(ceil($cell_height / $row_height)) * [taps_in_row $core_width]}]
}
set spine_needed [expr {max($route_height, $cell_height + 2 * $block_halo)}]

# The north row's origin takes its offset on the block grid
set spine_ly    [round_um [expr {$core_ly + $block_height}]]
set north_y     [expr {$spine_ly + $spine_needed}]
foreach inst $north_row {
  set offset [origin_offset $inst y]
  set north_y [round_um [expr {[snap_up [expr {$north_y - $offset}] $block_grid] + $offset}]]
}
set spine_uy    $north_y
set spine_height [round_um [expr {$spine_uy - $spine_ly}]]
# The core takes whole rows, so the north row may stand up to a row below
# its north edge
set core_uy     [round_um [expr {$core_ly + [snap_up [expr {$north_y + $block_height - $core_ly}] $row_height]}]]
set die_height  [round_um [expr {$core_uy + $margin_top}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_layer_tracks $top_layer

# ============================================================================
# Partitions
# ============================================================================
dict for {name entry} $placements {
  lassign $entry x side
  set inst [dict get $blocks $name]
  set y [expr {$side eq "north" ? $north_y : $core_ly}]
  set orientation [dict get $orientation_of $name]
  set location [list [format %.3f $x] [format %.3f $y]]
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 0.0005 || abs([microns [$box yMin]] - $y) > 0.0005} {
    error "$name stands at [microns [$box xMin]] [microns [$box yMin]], planned $location"
  }
  puts [format "%-10s %-11s %-3s at %s" $name [[$inst getMaster] getName] $orientation $location]
}

# ----------------------------------------------------------------------------
# Pins on the top's tracks
# ----------------------------------------------------------------------------
# Every signal pin of a partition must lie on an M4 or M5 track of the top,
# or the router cannot reach it squarely.
proc on_grid {value} {
  set steps [expr {($value - 0.012) / 0.048}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set pin_count 0
dict for {name inst} $blocks {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    lassign [pin_centre $iterm] cx cy
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set across [expr {$layer eq "M4" ? $cy : $cx}]
    if {![on_grid $across]} {
      error "$name/[$mterm getName] on $layer at $cx $cy is off the top's tracks"
    }
    incr pin_count
  }
}
puts "partition pins on the top's tracks: $pin_count"

# Facing pins of each hop stand at one height, and the turn's pins stand as
# far from the spine in one row as in the other
proc hop_heights {from to} {
  for {set bit 0} {$bit < $::sum_bits} {incr bit} {
    set out [lindex [pin_centre [$from findITerm "$::chain_output\[$bit\]"]] 1]
    set in  [lindex [pin_centre [$to findITerm "$::chain_input\[$bit\]"]] 1]
    if {abs($out - $in) > 0.0005} { error "[$from getName] and [$to getName] bit $bit stand at $out and $in" }
  }
}
for {set index 1} {$index < [llength $north_row]} {incr index} {
  hop_heights [lindex $north_row [expr {$index - 1}]] [lindex $north_row $index]
}
for {set index [expr {[llength $south_row] - 1}]} {$index > 0} {incr index -1} {
  hop_heights [lindex $south_row $index] [lindex $south_row [expr {$index - 1}]]
}
set turn_near 1e9
set turn_far  0.0
for {set bit 0} {$bit < $sum_bits} {incr bit} {
  set above [expr {[lindex [pin_centre [$turn_from findITerm "$chain_output\[$bit\]"]] 1] - $spine_uy}]
  set below [expr {$spine_ly - [lindex [pin_centre [$turn_to findITerm "$chain_input\[$bit\]"]] 1]}]
  if {abs($above - $below) > 0.0005} { error "turn bit $bit stands $above um above and $below um below the spine" }
  set turn_near [expr {min($turn_near, $above)}]
  set turn_far  [expr {max($turn_far, $above)}]
}
puts [format "turn pins %.3f to %.3f um from the spine" $turn_near $turn_far]

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width 0

set die [$block getDieArea]
dict for {name inst} $blocks {
  set box [$inst getBBox]
  set region [list \
    [format %.3f [expr {max([microns [$die xMin]], [microns [$box xMin]] - $block_halo)}]] \
    [format %.3f [expr {max([microns [$die yMin]], [microns [$box yMin]] - $block_halo)}]] \
    [format %.3f [expr {min([microns [$die xMax]], [microns [$box xMax]] + $block_halo)}]] \
    [format %.3f [expr {min([microns [$die yMax]], [microns [$box yMax]] + $block_halo)}]]]
  create_blockage -region $region -inst $name
}

# Channels between partitions of a row carry the partial sums straight
# across; a density cap keeps the top's logic out of them during global
# placement, and flow/place.tcl lifts it once the cells are legal.
foreach channel $channels {
  lassign $channel side low high
  if {$high - $low <= 2 * $block_halo} continue
  set ly [expr {$side eq "north" ? $north_y - $block_halo : $core_ly}]
  set uy [expr {$side eq "north" ? $core_uy : $spine_ly + $block_halo}]
  create_blockage -region [list [format %.3f [expr {$low + $block_halo}]] [format %.3f $ly] \
    [format %.3f [expr {$high - $block_halo}]] [format %.3f $uy]] -max_density $channel_max_density
}

# ============================================================================
# Spine
# ============================================================================
# The spine's rows lie between the rows' halos. Its lowest and highest rows
# over the partitions are kept from global placement, so that the wires
# from the partitions' pins spread before they meet the cells' own wiring.
set spine_rows_ly [expr {$core_ly + [snap_up [expr {$spine_ly + $block_halo - $core_ly}] $row_height]}]
set spine_rows_uy [expr {$core_ly + [snap_down [expr {$spine_uy - $block_halo - $core_ly}] $row_height]}]
set rows_lx [expr {min([lindex [dict get $placements [[lindex $south_row 0] getName]] 0], $free_ux)}]
set spine_cells_ly $spine_rows_ly
set spine_cells_uy $spine_rows_uy
if {$pin_band > 0} {
  set spine_cells_ly [expr {$spine_rows_ly + $pin_band * $row_height}]
  set spine_cells_uy [expr {$spine_rows_uy - $pin_band * $row_height}]
  if {$spine_cells_uy - $spine_cells_ly < 4 * $row_height} { error "the pin bands leave the spine no rows" }
  foreach {low high} [list $spine_rows_ly $spine_cells_ly $spine_cells_uy $spine_rows_uy] {
    create_blockage -soft -region [list [format %.3f $rows_lx] [format %.3f $low] [format %.3f $rows_ux] [format %.3f $high]]
  }
}
set spine_middle [expr {$core_ly + [snap_down [expr {($spine_cells_ly + $spine_cells_uy) / 2 - $core_ly}] $row_height]}]

proc on_site {x} {
  return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}

# ----------------------------------------------------------------------------
# Stall register
# ----------------------------------------------------------------------------
set stall_register ""
dict for {name inst} $blocks {
  set iterm [$inst findITerm $stall_pin]
  if {$iterm eq "NULL"} { error "$name has no pin $stall_pin" }
  set register [source_register [$iterm getNet]]
  if {$register eq ""} { error "no register drives $name/$stall_pin" }
  if {$stall_register ne "" && $register ne $stall_register} {
    error "$name/$stall_pin comes from [$register getName], not [$stall_register getName]"
  }
  set stall_register $register
}

# At the middle of the spine, between the rows' stall pins
lassign $stall_fence fence_width fence_height
set stall_lx [on_site [expr {($rows_lx + $rows_ux) / 2 - $fence_width / 2}]]
set stall_ux [expr {$stall_lx + $fence_width}]
set stall_ly [expr {$spine_middle - [snap_down [expr {$fence_height / 2}] $row_height]}]
set stall_uy [expr {$stall_ly + $fence_height}]
make_fence stall_fence EXCLUSIVE $stall_lx $stall_ly $stall_ux $stall_uy [list $stall_register]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
proc fence_x {spec} {
  lassign $spec side name
  switch $side {
    core_west { return $::core_lx }
    core_east { return $::core_ux }
    west - centre - east {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} { error "fence edge: no partition $name" }
      set box [$inst getBBox]
      return [microns [dict get [list west [$box xMin] centre [expr {([$box xMin] + [$box xMax]) / 2}] east [$box xMax]] $side]]
    }
    default { error "fence edge: unknown side $side" }
  }
}

proc fence_y {spec} {
  switch $spec {
    core_south   { return $::core_ly }
    core_north   { return $::core_uy }
    spine_south  { return $::spine_cells_ly }
    spine_middle { return $::spine_middle }
    spine_north  { return $::spine_cells_uy }
    turn_south   { return [expr {$::spine_ly - $::turn_reach}] }
    turn_north   { return [expr {$::spine_uy + $::turn_reach}] }
    default      { error "fence edge: unknown edge $spec" }
  }
}

set register_fence {}
foreach fence $fold_fences {
  lassign $fence name type west east south north patterns
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        if {[dict exists $register_fence $inst]} { error "fence $name: [$inst getName] is in two fences" }
        dict set register_fence $inst $name
        incr matched
      }
    }
    if {!$matched} { error "fence $name: no register matches $pattern" }
  }
}
set members [fence_members $register_fence]

foreach fence $fold_fences {
  lassign $fence name type west east south north patterns
  set cells [dict keys [dict filter $members value $name]]
  set lx [expr {max($core_lx, [on_site [fence_x $west]])}]
  set ux [expr {min($core_ux, [on_site [fence_x $east]])}]
  set ly [expr {max($core_ly, [fence_y $south])}]
  set uy [expr {min($core_uy, [fence_y $north])}]
  # A fence that meets the stall register's stands clear of it
  if {$lx < $stall_ux && $ux > $stall_lx && $ly < $stall_uy && $uy > $stall_ly} {
    if {$ly >= $stall_ly} { set ly $stall_uy } else { set uy $stall_ly }
  }
  make_fence $name $type $lx $ly $ux $uy $cells
}

# ============================================================================
# Pins
# ============================================================================
proc on_layer_track {layer value} {
  set grid [dict get {M4 {0.048 0.012} M5 {0.048 0.012} M6 {0.064 0.016}} $layer]
  lassign $grid pitch offset
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc partition_pin_along {name edge} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
  }
  if {[llength $found] != 1} { error "pin plan: $name reaches [llength $found] partition pins, not one" }
  lassign [pin_centre [lindex $found 0]] cx cy
  return [expr {$edge in {north south} ? $cx : $cy}]
}

proc edge_span {edge} {
  if {$edge in {north south}} { return $::die_width }
  return $::die_height
}

set pin_corner_space 1.0
set placed_pins {}
foreach row $pin_plan {
  lassign $row edge anchor layer pitch specs
  set names {}
  foreach spec $specs { lappend names {*}[ports_of $spec] }
  set count [llength $names]
  set low   $pin_corner_space
  set high  [expr {[edge_span $edge] - $pin_corner_space}]

  switch -glob -- $anchor {
    partition {
      set alongs [lmap name $names {partition_pin_along $name $edge}]
    }
    free {
      set low  $core_lx
      set high [expr {$free_ux - $block_halo}]
    }
    spine {
      set low  $spine_rows_ly
      set high $spine_rows_uy
    }
    gap:* {
      lassign [split $anchor :] -> west_name east_name
      set low  [fence_x [list east $west_name]]
      set high [fence_x [list west $east_name]]
      if {$high <= $low} { error "pin plan: $west_name and $east_name have no gap between them" }
    }
    default { error "pin plan: unknown anchor $anchor" }
  }
  if {$anchor ne "partition"} {
    set first [on_layer_track $layer [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]]
    set alongs [lmap index [lsearch -all $names *] {expr {$first + $index * $pitch}}]
  }

  foreach name $names along $alongs {
    if {$along < $low || $along > $high} {
      error "pin plan: $name at [format %.3f $along] lies outside $low to $high on the $edge edge"
    }
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    if {[dict exists $placed_pins $name]} { error "pin plan: $name is placed twice" }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary

    set box [[$block findBTerm $name] getBBox]
    if {$edge in {north south}} {
      set placed [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set placed [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {abs($placed - $along) > 0.0005} {
      error "pin plan: $name went to [format %.3f $placed], planned [format %.3f $along]"
    }
    dict set placed_pins $name $edge
  }
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} { error "pin plan: port [$bterm getName] has no place" }
}

# ============================================================================
# Sizing report
# ============================================================================
set channel_text [lmap channel $channels {format "%s %.3f" [lindex $channel 0] [expr {[lindex $channel 2] - [lindex $channel 1]}]}]
set origin_text  [lmap {name entry} $placements {format "%s %.3f %s" $name [lindex $entry 0] [dict get $orientation_of $name]}]
set sizing [open [file join $build_dir reports floorplan_sizing.rpt] w]
foreach {label value} [list \
    "north row, west to east"              [lmap inst $north_row {$inst getName}] \
    "south row, west to east"              [lmap inst $south_row {$inst getName}] \
    "partition origins x (um)"             [join $origin_text ", "] \
    "north row origin y (um)"              $north_y \
    "partition height (um)"                $block_height \
    "channels (um)"                        [join $channel_text ", "] \
    "free region width (um)"               [expr {$free_ux - $core_lx}] \
    "west column (um)"                     [expr {[lindex [dict get $placements [[lindex $south_row 0] getName]] 0] - $core_lx}] \
    "east column (um)"                     [expr {$core_ux - $rows_ux}] \
    "cell area, synthesized (um2)"         $cell_area \
    "scan twins, added (um2)"              $scan_delta \
    "tree and repair, reserved (um2)"      $growth_area \
    "spine cells (um2)"                    $spine_cells \
    "spine height for cells (um)"          [expr {$cell_height + 2 * $block_halo}] \
    "nets across the spine, sizing"        $strip_crossing_nets \
    "usable tracks per um"                 $usable_per_um \
    "track fill target"                    $strip_track_fill \
    "spine height for routes (um)"         $route_height \
    "spine height (um)"                    $spine_height \
    "turn pins from the spine (um)"        [format "%.3f to %.3f" $turn_near $turn_far] \
    "core (um)"                            [format "%.3f x %.3f" $core_width [expr {$core_uy - $core_ly}]] \
    "die (um)"                             [format "%.3f x %.3f" $die_width $die_height] \
    "die area (um2)"                       [expr {$die_width * $die_height}] \
    "aspect ratio"                         [expr {$die_width / $die_height}]] {
  if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format "%.4f" $value] }
  puts $sizing [format "%-38s %s" $label $value]
}
close $sizing
puts [exec cat [file join $build_dir reports floorplan_sizing.rpt]]

save_stage 1_floorplan
