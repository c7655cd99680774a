# ============================================================================
# floorplan_top.tcl  Die, partition blocks, strip and pins of the top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {$level_kind ne "top"} { error "$level is a partition: its floorplan is floorplan.tcl" }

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

# ============================================================================
# Partitions in chain order
# ============================================================================
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ni $partitions} { error "unexpected block [$inst getName] of [$master getName]" }
  lappend blocks $inst
}
if {![llength $blocks]} { error "no partition blocks in $level" }

proc bit_net {inst port} {
  set iterm [$inst findITerm "$port\[0\]"]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# Block whose port bit 0 is on the net
proc block_on {net port} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "$port\[0\]" && [[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The chain starts at the one block whose chain input no block drives
set heads {}
foreach inst $blocks {
  set net [bit_net $inst $chain_input]
  if {$net eq "NULL"} { error "block [$inst getName] has no $chain_input" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} { lappend heads $inst }
}
if {[llength $heads] != 1} { error "[llength $heads] blocks start the partial-sum chain" }

set chain [lindex $heads 0]
while {1} {
  set net [bit_net [lindex $chain end] $chain_output]
  if {$net eq "NULL"} break
  set next [block_on $net $chain_input]
  if {$next eq "" || $next in $chain} { error "the chain breaks after [[lindex $chain end] getName]" }
  lappend chain $next
}
if {[llength $chain] != [llength $blocks]} {
  error "the chain holds [llength $chain] of [llength $blocks] blocks"
}
puts "chain order: [lmap inst $chain {$inst getName}]"

set block_height [microns [[[lindex $chain 0] getMaster] getHeight]]
foreach inst $chain {
  if {[microns [[$inst getMaster] getHeight]] != $block_height} {
    error "[$inst getName] is not as tall as the other partitions, so the partial sums cannot line up"
  }
}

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
# Frozen die
# ============================================================================
# A level whose settings name a frozen DEF keeps that layout's die and every
# signal pin's layer and shape, which the chip floorplan holds. The
# partitions and channels are then fitted inside the die, and the strip takes
# the height that is left.
if {![info exists frozen_def]} { set frozen_def "" }
set frozen_pins {}
if {$frozen_def ne ""} {
  if {![file exists $frozen_def]} { error "frozen DEF $frozen_def is missing" }
  set def_file [open $frozen_def]
  set def_text [read $def_file]
  close $def_file
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $def_text -> def_units]} { error "$frozen_def has no UNITS" }
  if {![regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $def_text -> die_x die_y]} {
    error "$frozen_def has no rectangular DIEAREA at the origin"
  }
  set frozen_die [list [expr {double($die_x) / $def_units}] [expr {double($die_y) / $def_units}]]
  if {![regexp {\nPINS ([0-9]+) ;\n(.*?)\nEND PINS} $def_text -> pin_count pins_text]} { error "$frozen_def has no PINS" }
  set seen 0
  # Each entry starts on a line of its own with a dash
  regsub -all {\n +- } "\n$pins_text" "\x01" pins_text
  foreach entry [lrange [split $pins_text \x01] 1 end] {
    if {![regexp {^(\S+) \+ NET} $entry -> name]} { error "frozen DEF: unparsed pin entry: [string range $entry 0 60]" }
    incr seen
    if {[string match "* + SPECIAL *" $entry]} continue
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
    if {[llength $layers] != 6} { error "frozen DEF: pin $name does not have exactly one shape" }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> px py]} {
      error "frozen DEF: pin $name is not placed in orientation N"
    }
    lassign $layers -> layer x1 y1 x2 y2
    set name [string map {\\ ""} $name]
    dict set frozen_pins $name [list $layer \
      [expr {double($px + $x1) / $def_units}] [expr {double($py + $y1) / $def_units}] \
      [expr {double($px + $x2) / $def_units}] [expr {double($py + $y2) / $def_units}]]
  }
  if {$seen != $pin_count} { error "frozen DEF: $seen pin entries read, PINS gives $pin_count" }
  puts "frozen DEF $frozen_def: die [lindex $frozen_die 0] x [lindex $frozen_die 1], [dict size $frozen_pins] signal pins"
}

# ============================================================================
# Outline
# ============================================================================
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
foreach {name value} [list west $core_lx south $core_ly] {
  if {abs([snap_up $value $block_grid] - $value) > 1e-6} {
    error "the $name core margin $value is off the $block_grid um grid, so the partitions cannot stand flush"
  }
}

# Partitions west to east, channels widened to the block grid
# Rows west of the first partition and east of the last hold the cells at
# those partitions' outer pins: the ties of the first partial sum, and hold
# buffers on the engine bus.
lassign $edge_columns west_column east_column
# In a frozen die the channels share what the die leaves between the edge
# columns, each cut down to the block grid.
if {$frozen_def ne ""} {
  set widths 0.0
  foreach inst $chain { set widths [expr {$widths + [microns [[$inst getMaster] getWidth]]}] }
  set frozen_core_ux [round_um [expr {[lindex $frozen_die 0] - $margin_right}]]
  set spare [expr {$frozen_core_ux - $east_column - [snap_up [expr {$core_lx + $west_column}] $block_grid] - $widths}]
  set channel_width [expr {floor($spare / ([llength $chain] - 1) / $block_grid + 1e-9) * $block_grid}]
  if {$channel_width < 2 * $block_halo} { error "the frozen die leaves channels of $channel_width um" }
  puts "frozen die: partitions [format %.3f $widths] um wide, channels [format %.3f $channel_width] um"
}
set placements {}
set channels   {}
set x [round_um [snap_up [expr {$core_lx + $west_column}] $block_grid]]
foreach inst $chain {
  if {[llength $placements]} {
    set x [round_um [snap_up [expr {$previous_ux + $channel_width - 1e-9}] $block_grid]]
    if {$x - $previous_ux > $channel_limit} {
      error "channel after [[lindex $placements end 0] getName] is [expr {$x - $previous_ux}] um, over $channel_limit"
    }
    lappend channels [list $previous_ux $x]
  }
  lappend placements [list $inst $x]
  set previous_ux [round_um [expr {$x + [microns [[$inst getMaster] getWidth]]}]]
}
set block_top  [round_um [expr {$core_ly + $block_height}]]
set core_ux    [round_um [expr {$core_lx + [snap_up [expr {$previous_ux + $east_column - $core_lx}] $site_width]}]]
if {$frozen_def ne ""} {
  if {$core_ux > $frozen_core_ux + 1e-6} { error "the partitions need a core to $core_ux um, the frozen die gives $frozen_core_ux" }
  set core_ux $frozen_core_ux
}
set core_width [expr {$core_ux - $core_lx}]
set die_width  [round_um [expr {$core_ux + $margin_right}]]

# ----------------------------------------------------------------------------
# Strip height
# ----------------------------------------------------------------------------
# Routes: every net on a north pin of a partition east of the first one runs
# along the strip from the ingress at its west end.
set along {}
foreach entry [lrange $placements 1 end] {
  set inst [lindex $entry 0]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$mterm getBBox] yMax] == $height} { dict set along [[$iterm getNet] getName] 1 }
  }
}
set strip_nets [dict size $along]
# The ingress's own datapath and the code skew lines run along the strip
# too. Where the settings give a crossing count measured on a placed top,
# the larger figure sizes the strip.
set partition_nets $strip_nets
if {[info exists strip_crossing_nets] && $strip_crossing_nets > $strip_nets} {
  set strip_nets $strip_crossing_nets
}
set tracks_per_um 0.0
foreach {layer strap_share} $strip_layers {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
  set tracks_per_um [expr {$tracks_per_um + (1 - $strap_share) / $pitch}]
}
set usable_per_um [expr {(1 - $router_adjustment) * $tracks_per_um}]
set route_height  [expr {$strip_nets / ($strip_track_fill * $usable_per_um)}]

# Cells: the strip's own rows start above the partitions' halo. Taps depend
# on the row count, so the sizing runs until it settles.
set strip_taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set strip_cells [expr {$cell_area + $scan_delta + $growth_area + $strip_taps * $tap_area}]
  set cell_height [expr {$strip_cells / ($strip_utilization * $core_width)}]
  set strip_taps  [expr {int(ceil($cell_height / $row_height)) * [taps_in_row $core_width]}]
}

set strip_height [round_um [snap_up [expr {max($route_height, $cell_height + $block_halo)}] $row_height]]
if {$frozen_def ne ""} {
  # The frozen die fixes the strip; it must still take the cells
  set needed_height $strip_height
  set strip_height [round_um [expr {[lindex $frozen_die 1] - $margin_top - $block_top}]]
  if {abs([snap_up $strip_height $row_height] - $strip_height) > 1e-6} { error "the frozen die's strip of $strip_height um is no whole number of rows" }
  if {$strip_height < $cell_height + $block_halo} { error "the frozen die's strip of $strip_height um cannot take the top's cells" }
  puts "frozen die: strip [format %.3f $strip_height] um, [format %.3f $needed_height] um by the sizing"
}
set core_uy      [round_um [expr {$block_top + $strip_height}]]
set die_height   [round_um [expr {$core_uy + $margin_top}]]
if {$frozen_def ne "" && (abs($die_width - [lindex $frozen_die 0]) > 1e-6 || abs($die_height - [lindex $frozen_die 1]) > 1e-6)} {
  error "die $die_width x $die_height differs from the frozen $frozen_die"
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_layer_tracks $top_layer

# ============================================================================
# Partitions
# ============================================================================
foreach entry $placements {
  lassign $entry inst x
  set location [list [format %.3f $x] [format %.3f $core_ly]]
  place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-11s at %s" [$inst getName] [[$inst getMaster] getName] $location]
}

# Each chain output bit must face the next block's input bit across the
# channel, on the same net and at the same height
proc pin_centre_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set aligned 0
for {set index 1} {$index < [llength $chain]} {incr index} {
  set west [lindex $chain [expr {$index - 1}]]
  set east [lindex $chain $index]
  foreach iterm [$west getITerms] {
    if {![regexp "^$chain_output\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} continue
    set facing [$east findITerm "$chain_input\[$bit\]"]
    if {$facing eq "NULL" || [$facing getNet] ne [$iterm getNet]} {
      error "[$west getName]/$chain_output\[$bit\] does not drive [$east getName]/$chain_input\[$bit\]"
    }
    if {[pin_centre_y $iterm] != [pin_centre_y $facing]} {
      error "[$west getName]/$chain_output\[$bit\] and [$east getName]/$chain_input\[$bit\] stand at different heights"
    }
    incr aligned
  }
}
puts "partial-sum pins aligned across channels: $aligned"

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
# Rows are cut around each partition with its halo. A hard blockage over the
# block and halo keeps every cell out, whatever rows are left.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width 0

set die [$block getDieArea]
foreach inst $chain {
  set box [$inst getBBox]
  set region [list \
    [format %.3f [expr {max([microns [$die xMin]], [microns [$box xMin]] - $block_halo)}]] \
    [format %.3f [expr {max([microns [$die yMin]], [microns [$box yMin]] - $block_halo)}]] \
    [format %.3f [expr {min([microns [$die xMax]], [microns [$box xMax]] + $block_halo)}]] \
    [format %.3f [expr {min([microns [$die yMax]], [microns [$box yMax]] + $block_halo)}]]]
  create_blockage -region $region -inst [$inst getName]
}

# The channels carry the partial sums straight across and the nets down to
# the partitions' pins, and the edge columns hold the ties at the outer
# pins. A density cap keeps the top's logic in the strip during global
# placement; flow/place.tcl lifts it once the cells are legal,
# so that repairs may still use the channels' rows.
set first_lx [microns [[[lindex $placements 0 0] getBBox] xMin]]
set last_ux  [microns [[[lindex $placements end 0] getBBox] xMax]]
foreach channel [concat [list [list $core_lx $first_lx]] $channels [list [list $last_ux $core_ux]]] {
  lassign $channel channel_lx channel_ux
  if {$channel_ux - $channel_lx <= 2 * $block_halo} continue
  set region [list \
    [format %.3f [expr {$channel_lx + $block_halo}]] [format %.3f $core_ly] \
    [format %.3f [expr {$channel_ux - $block_halo}]] [format %.3f [expr {$block_top + $block_halo}]]]
  create_blockage -region $region -max_density $channel_max_density
}

# ============================================================================
# Stall register
# ============================================================================
source [file join $flow_dir fences.tcl]

set stall_register ""
foreach inst $chain {
  set iterm [$inst findITerm $stall_pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $stall_pin" }
  set register [source_register [$iterm getNet]]
  if {$register eq ""} { error "no register drives [$inst getName]/$stall_pin" }
  if {$stall_register ne "" && $register ne $stall_register} {
    error "[$inst getName]/$stall_pin comes from [$register getName], not [$stall_register getName]"
  }
  set stall_register $register
}

# ============================================================================
# Fences
# ============================================================================
# Each fence starts on the strip's first row above the partitions' halo
set strip_ly [expr {$core_ly + [snap_up [expr {$block_top + $block_halo - $core_ly}] $row_height]}]

# The strip's lowest rows are kept from global placement (their taps stay,
# and legalization may still use them), so that the wires from the
# partitions' north pins spread on M2 to M6 before they meet the cells' own
# wiring. The strip's cells start above that band.
if {$pin_band > 0} {
  set band_uy [expr {$strip_ly + $pin_band * $row_height}]
  create_blockage -soft -region [list [format %.3f $core_lx] [format %.3f $strip_ly] [format %.3f $core_ux] [format %.3f $band_uy]]
  set strip_ly $band_uy
}

proc on_site {x} {
  return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}

# Stall register at the middle of the die
lassign $stall_fence fence_width fence_height
set fence_lx [on_site [expr {$die_width / 2 - $fence_width / 2}]]
set stall_ux [expr {$fence_lx + $fence_width}]
set stall_uy [expr {$strip_ly + $fence_height}]
make_fence stall_fence EXCLUSIVE $fence_lx $strip_ly $stall_ux $stall_uy [list $stall_register]

# Units over the whole height of the strip, each between two edges: west or
# east of the core, or the west side, centre or east side of a partition. A fence over
# the stall register's starts above it.
proc span_edge {spec} {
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

# Registers of each fence, by name
set register_fence {}
foreach fence $strip_fences {
  lassign $fence name type west east patterns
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

foreach fence $strip_fences {
  lassign $fence name type west east patterns
  set cells [dict keys [dict filter $members value $name]]
  set lx [expr {max($core_lx, [on_site [span_edge $west]])}]
  set ux [expr {min($core_ux, [on_site [span_edge $east]])}]
  set ly $strip_ly
  if {$lx < $stall_ux && $ux > $fence_lx} { set ly $stall_uy }
  make_fence $name $type $lx $ly $ux $core_uy $cells
}

# ============================================================================
# Pins
# ============================================================================
proc on_layer_track {layer value} {
  set grid [dict get {M4 {0.048 0.012} M5 {0.048 0.012} M6 {0.064 0.016}} $layer]
  lassign $grid pitch offset
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Centre of the partition pin on the port's net, along the given edge
proc partition_pin_along {name edge} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
  }
  if {[llength $found] != 1} { error "pin plan: $name reaches [llength $found] partition pins, not one" }
  set box [[lindex $found 0] getBBox]
  if {$edge in {north south}} { return [microns [expr {([$box xMin] + [$box xMax]) / 2}]] }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edge_span {edge} {
  if {$edge in {north south}} { return $::die_width }
  return $::die_height
}

set pin_corner_space 1.0
set placed_pins {}
# A frozen die takes every signal pin as it stands in the frozen DEF, and no
# plan row
if {$frozen_def ne ""} { set pin_plan {} }
dict for {name shape} $frozen_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "frozen pin $name is no port of $module" }
  lassign $shape layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "frozen pin $name: no layer $layer_name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $bpin setPlacementStatus FIRM
  # A die pin under a partition has no way in: every frozen pin must face a
  # channel, an edge column or the strip, or stand on the partition pin of
  # its own net. The halo keeps cells out, not wires, so a pin may face it.
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  if {$cy < $block_top} {
    foreach entry $placements {
      set inst [lindex $entry 0]
      set box [$inst getBBox]
      if {$cx > [microns [$box xMin]] && $cx < [microns [$box xMax]]} {
        set own 0
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm getInst] eq $inst} { set own 1 }
        }
        if {!$own} { error "frozen pin $name at [format %.3f $cx] lies under [$inst getName], whose pins do not take its net" }
      }
    }
  }
  dict set placed_pins $name frozen
}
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
    strip {
      set low   $block_top
      set first [on_layer_track $layer [expr {($block_top + $high) / 2 - ($count - 1) * $pitch / 2}]]
      set alongs [lmap index [lsearch -all $names *] {expr {$first + $index * $pitch}}]
    }
    middle {
      set first [on_layer_track $layer [expr {[edge_span $edge] / 2 - ($count - 1) * $pitch / 2}]]
      set alongs [lmap index [lsearch -all $names *] {expr {$first + $index * $pitch}}]
    }
    channel:* {
      set index [lindex [split $anchor :] 1]
      if {$index >= [llength $channels]} { error "pin plan: there is no channel $index" }
      lassign [lindex $channels $index] low high
      set first [on_layer_track $layer [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]]
      set alongs [lmap index [lsearch -all $names *] {expr {$first + $index * $pitch}}]
    }
    default { error "pin plan: unknown anchor $anchor" }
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

    # The pin must keep its planned track, or a partition pin loses its line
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
set channel_text [lmap channel $channels {format %.3f [expr {[lindex $channel 1] - [lindex $channel 0]}]}]
set sizing [open [file join $build_dir reports floorplan_sizing.rpt] w]
foreach {label value} [list \
    "partitions west to east"              [lmap inst $chain {$inst getName}] \
    "partition height (um)"                $block_height \
    "channels (um)"                        $channel_text \
    "cell area, synthesized (um2)"         $cell_area \
    "scan twins, added (um2)"              $scan_delta \
    "tree and repair, reserved (um2)"      $growth_area \
    "strip taps, estimated (um2)"          [expr {$strip_taps * $tap_area}] \
    "strip cells (um2)"                    $strip_cells \
    "strip utilization target"             $strip_utilization \
    "strip height for cells (um)"          [expr {$cell_height + $block_halo}] \
    "nets to partitions along the strip"   $partition_nets \
    "nets across the strip, sizing"        $strip_nets \
    "usable tracks per um"                 $usable_per_um \
    "track fill target"                    $strip_track_fill \
    "strip height for routes (um)"         $route_height \
    "strip height (um)"                    $strip_height \
    "strip cells over its rows"            [expr {$strip_cells / ($core_width * ($strip_height - $block_halo))}] \
    "core (um)"                            [format "%.3f x %.3f" $core_width [expr {$core_uy - $core_ly}]] \
    "die (um)"                             [format "%.3f x %.3f" $die_width $die_height] \
    "aspect ratio"                         [expr {$die_width / $die_height}]] {
  if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format "%.4f" $value] }
  puts $sizing [format "%-38s %s" $label $value]
}
close $sizing
puts [exec cat [file join $build_dir reports floorplan_sizing.rpt]]

save_stage 1_floorplan
