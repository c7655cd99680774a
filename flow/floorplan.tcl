# ============================================================================
# floorplan.tcl  Outline, tracks, macros and pins of a partition
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical_libraries
read_timing_libraries
if {![file exists $netlist]} { error "netlist $netlist is missing" }
read_verilog $netlist
link_design $module

set db     [ord::get_db]
set block  [ord::get_db_block]
set site   ""
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
if {$site eq ""} { error "site $site_name not found" }
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# ============================================================================
# Area
# ============================================================================
set macros     {}
set cell_area  0.0
set scan_delta 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne $macro_master} { error "unexpected macro [$inst getName] of [$master getName]" }
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![$iterm isClocked]} {
        incr macro_inputs
      }
    }
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { error "scan twin $twin is not in the libraries" }
    set scan_delta [expr {$scan_delta + [master_area $twin_master] - $area}]
  }
}

set hold_master [$db findMaster $hold_buffer_cell]
set tap         [$db findMaster $tap_master]
set hold_area   [expr {$macro_inputs * $hold_buffers_per_input * [master_area $hold_master]}]
set growth_area [expr {$tree_repair_allowance * ($cell_area + $scan_delta)}]
set tap_area    [master_area $tap]

# ============================================================================
# Macro row
# ============================================================================
# Lane index from the hierarchical name, such as lane[2].u_lane.u_ram.u_sram
proc lane_index {name} {
  if {[regexp -nocase {lane[^0-9]*([0-9]+)} $name -> index]} { return $index }
  if {[regexp {\[([0-9]+)\]} $name -> index]} { return $index }
  error "no lane index in macro name $name"
}

set lanes {}
foreach inst $macros { dict set lanes [lane_index [$inst getName]] $inst }
if {[dict size $lanes] != [llength $macros]} { error "two macros share a lane index" }
if {[llength $macro_row] != [llength $macros]} {
  error "[llength $macros] macros found for a macro row of [llength $macro_row]"
}

set macro_width  0.0
set macro_height 0.0
set row_width    0.0
set position 0
foreach entry $macro_row {
  lassign $entry lane orient
  if {![dict exists $lanes $lane]} { error "no macro for lane $lane" }
  set master [[dict get $lanes $lane] getMaster]
  set macro_width  [microns [$master getWidth]]
  set macro_height [microns [$master getHeight]]
  set row_width [expr {$row_width + $macro_width + ($position % 2 == 0 ? $channel_width : 0)}]
  if {$position % 2 == 1 && $position + 1 < [llength $macro_row]} {
    set row_width [expr {$row_width + $macro_spacing}]
  }
  incr position
}

# ============================================================================
# Outline
# ============================================================================
lassign $core_margin margin_bottom margin_top margin_left margin_right
set shared_record [file join [file dirname $build_dir] $outline_from outline.tcl]
if {$outline_from ne ""} {
  if {![file exists $shared_record]} { error "outline record $shared_record is missing: run the $outline_from floorplan first" }
  source $shared_record
}

# Taps depend on the outline, so the sizing runs until their count settles
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set needed [expr {$cell_area + $scan_delta + $hold_area + $growth_area + $tap_count * $tap_area + $macro_area}]
  set core_target [expr {$needed / $target_utilization}]
  if {[llength $macro_row] > 0 && $core_rows > 0} {
    set core_height [expr {$core_rows * $row_height}]
    set core_width  [snap_up [expr {max($row_width, $core_target / $core_height)}] $site_width]
  } elseif {[llength $macro_row] > 0} {
    set core_width  [snap_up $row_width $site_width]
    set core_height [snap_up [expr {$core_target / $core_width}] $row_height]
  } elseif {$outline_from ne ""} {
    set core_height [expr {$shared_core_rows * $row_height}]
    set core_width  [snap_up [expr {$core_target / $core_height}] $site_width]
  } else {
    error "no macro row and no outline record to size the core from"
  }
  set rows [expr {round($core_height / $row_height)}]
  set macro_rows 0
  if {[llength $macro_row] > 0} {
    set macro_rows [expr {int(ceil(($macro_height + $macro_keepout) / $row_height))}]
  }
  set channel_taps [taps_in_row [expr {$channel_width - 2 * $macro_keepout}]]
  set tap_count [expr {($rows - $macro_rows) * [taps_in_row $core_width] + $macro_rows * [llength $macro_row] / 2 * $channel_taps}]
}

set die_width   [expr {$core_width + $margin_left + $margin_right}]
set die_height  [expr {$core_height + $margin_bottom + $margin_top}]
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

set sized_utilization [expr {$needed / ($core_width * $core_height)}]
set sizing [open [file join $build_dir reports floorplan_sizing.rpt] w]
foreach {label value} [list \
    "cell area, synthesized (um2)"        $cell_area \
    "scan twins, added (um2)"             $scan_delta \
    "SRAM hold buffers, reserved (um2)"   $hold_area \
    "tree and repair, reserved (um2)"     $growth_area \
    "taps, estimated (um2)"               [expr {$tap_count * $tap_area}] \
    "macros (um2)"                        $macro_area \
    "total (um2)"                         $needed \
    "target utilization"                  $target_utilization \
    "core (um)"                           [format "%.3f x %.3f" $core_width $core_height] \
    "die (um)"                            [format "%.3f x %.3f" $die_width $die_height] \
    "utilization as sized"                $sized_utilization] {
  if {[string is double $value]} { set value [format "%.4f" $value] }
  puts $sizing [format "%-36s %s" $label $value]
}
close $sizing
puts [exec cat [file join $build_dir reports floorplan_sizing.rpt]]

# ============================================================================
# Tracks
# ============================================================================
make_layer_tracks $top_layer

# ============================================================================
# Macros
# ============================================================================
# The row is flush with the south, west and east core edges. A pair's two
# macros stand a channel apart; pairs stand back to back, apart by the macro
# spacing and the slack of the site grid.
set slack [expr {$core_width - $row_width + $macro_spacing}]
set x $core_lx
set position 0
set channels {}
foreach entry $macro_row {
  lassign $entry lane orient
  set inst [dict get $lanes $lane]
  if {$position == [llength $macro_row] / 2} { set x [expr {$x + $slack}] }
  set location [list [format %.3f $x] [format %.3f $core_ly]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  if {$position % 2 == 0} {
    set channel_lx [expr {$x + $macro_width}]
    set x [expr {$channel_lx + $channel_width}]
    lappend channels [list $channel_lx $core_ly $x [expr {$core_ly + $macro_height}]]
  } else {
    set x [expr {$x + $macro_width}]
  }
  puts [format "lane %d  %-32s %-3s at %s" $lane [$inst getName] $orient $location]
  incr position
}

# Every M4 pin of a macro must land on an M4 track
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs([on_track $centre] - $centre) > 0.0005} {
      error "pin [$inst getName]/[[$iterm getMTerm] getName] at y $centre is off the M4 tracks"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and channel density
# ----------------------------------------------------------------------------
# The keep-out is the band around each macro that gets no rows. Rows in the
# channels are kept whatever their width, so that the taps reach them.
if {[llength $macros] > 0} {
  cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 0
}

# The channels carry each lane's address, write data and read data, and the
# SRAM inputs' hold buffers go next to the pins. A density cap keeps logic
# from filling them in placement.
foreach channel $channels {
  lassign $channel lx ly ux uy
  create_blockage -region [list $lx $ly $ux $uy] -max_density $channel_max_density
}

# ============================================================================
# Pins
# ============================================================================
# Sum band: the partial sum's heights, shared by every partition in the row
if {$outline_from eq ""} {
  set band_low  [expr {$core_ly + $macro_height + $macro_keepout}]
  set band_high $core_uy
  set slots 0
  foreach row $pin_plan {
    if {[lindex $row 1] ne "sum_band"} continue
    set count 0
    foreach spec [lindex $row 2] { incr count [llength [ports_of $spec]] }
    set slots [expr {max($slots, $count)}]
  }
  set sum_band_pitch [expr {min($pin_pitch_horizontal, floor(($band_high - $band_low) / $slots / 0.048) * 0.048)}]
  if {$sum_band_pitch < 0.096} { error "the logic band is too short for $slots partial-sum pins" }
  set sum_band_bottom [on_track [expr {$band_low + ($band_high - $band_low - ($slots - 1) * $sum_band_pitch) / 2}]]
  set record [open [file join $build_dir outline.tcl] w]
  puts $record "# Outline shared with the other partitions of the row, written by the floorplan"
  puts $record "set shared_core_rows $rows"
  puts $record "set sum_band_bottom   $sum_band_bottom"
  puts $record "set sum_band_pitch    $sum_band_pitch"
  close $record
}

proc edge_span {edge} {
  if {$edge in {north south}} { return $::die_width }
  return $::die_height
}

set pin_corner_space 1.0
set placed_pins {}
foreach row $pin_plan {
  lassign $row edge anchor specs
  set names {}
  foreach spec $specs { lappend names {*}[ports_of $spec] }
  set count [llength $names]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set pitch $pin_pitch_vertical
  } else {
    set layer $pin_layer_horizontal
    set pitch $pin_pitch_horizontal
  }
  set middle [expr {[edge_span $edge] / 2}]
  switch -glob -- $anchor {
    sum_band {
      set pitch $sum_band_pitch
      set first $sum_band_bottom
    }
    channel:* {
      set index [lindex [split $anchor :] 1]
      lassign [lindex $channels $index] lx ly ux uy
      set first [expr {($lx + $ux) / 2 - ($count - 1) * $pitch / 2}]
    }
    centre        { set first [expr {$middle - ($count - 1) * $pitch / 2}] }
    middle        { set first $middle }
    before_middle { set first [expr {$middle - $count * $pitch}] }
    after_middle  { set first [expr {$middle + $pitch}] }
    default       { error "pin plan: unknown anchor $anchor" }
  }
  set first [on_track $first]
  if {$first < $pin_corner_space || $first + ($count - 1) * $pitch > [edge_span $edge] - $pin_corner_space} {
    error "pin plan: $count pins at $anchor do not fit on the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    set name [lindex $names $index]
    if {[dict exists $placed_pins $name]} { error "pin plan: $name is placed twice" }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed_pins $name $edge
  }
}

# Every port must be in the plan
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} { error "pin plan: port [$bterm getName] has no place" }
}

save_stage 1_floorplan
