# ============================================================================
# eco_revb_edit.tcl  Rev B ingress pins and engine-ready port buffer
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]
if {$level_kind ne "top"} { error "rev B is an ECO of the top, not of $level" }

set reports [file join $build_dir reports]

# ============================================================================
# Rev A's routed database
# ============================================================================
# Untouched nets keep rev A's extracted parasitics, so that the slack that
# this step reports is the routed design's and not an estimate.
set start_db   [env_or ECO_START [file join $root_dir build pnr wdec final.odb]]
set start_spef "[file rootname $start_db].spef"
foreach file [list $start_db $start_spef] {
  if {![file exists $file]} { error "rev A file $file is missing: build rev A first" }
}

read_db $start_db
define_corners {*}$repair_corners
foreach scene $repair_corners {
  set corner $scene
  foreach lib [corner_libraries] { read_liberty -corner $scene $lib }
}
set corner [lindex $repair_corners 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
bar_cells
set_routing_layers -signal $routing_layers
foreach scene $repair_corners { read_spef -corner $scene $start_spef }
read_func_constraints 1

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Slack by interface
# ============================================================================
set interfaces {
  ingress_inputs   {in_valid in_first in_data[*]}
  ingress_ready    {in_ready}
  engine_ready     {me_ready}
  engine_outputs   {me_valid me_data[*]}
  register_inputs  {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_outputs {reg_ack reg_rdata[*]}
}

proc interface_lines {} {
  set format "%-18s %10s %10s %10s %10s"
  set lines [list [format $format interface "setup SS" "hold SS" "setup FF" "hold FF"]]
  foreach {name patterns} $::interfaces {
    set row [list $name]
    foreach scene $::repair_corners {
      foreach type {max min} {
        set path [lindex [find_timing_paths -through [get_ports $patterns] -path_delay $type -scenes $scene -sort_by_slack] 0]
        if {$path eq ""} { error "interface $name has no $type path in scene $scene" }
        lappend row [format %.1f [get_property $path slack]]
      }
    }
    lappend lines [format $format {*}$row]
  }
  return $lines
}

set before_lines [interface_lines]
puts [join $before_lines \n]

# ============================================================================
# Frozen clock tree
# ============================================================================
# No repair may size, move or buffer a cell or net of the clock network. The
# database keeps the mark, so that the route step's hold repair leaves the
# tree alone.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    dict set clock_cells [$inst getName] 1
  }
}
puts "clock network held: [dict size $clock_cells] cells"

# ============================================================================
# Placement before the edits
# ============================================================================
remove_fillers

proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}

global_route -start_incremental

# ============================================================================
# Engine ready
# ============================================================================
# The scale partition was closed with 630 ps at its me_ready pin, which
# leaves the top 40 ps for its port buffer and wire. The wire is 7 um, but
# rev A's port buffer is a BUFx4 of the regular threshold, 45 ps at SS. Of
# sixteen buffers tried in its place, this one was the fastest, at 22 ps.
# It is held, since the route step's hold repair otherwise sized it back to
# the BUFx4.
set ready_cell  BUFx6f_ASAP7_75t_SL
set ready_loads {}
foreach iterm [[[$block findBTerm me_ready] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend ready_loads [$iterm getInst] }
}
if {[llength $ready_loads] != 1 || ![string match BUF* [[[lindex $ready_loads 0] getMaster] getName]]} {
  error "me_ready does not meet one port buffer"
}
replace_cell [[lindex $ready_loads 0] getName] $ready_cell
set_dont_touch [get_cells [[lindex $ready_loads 0] getName]]
set resized_lines [interface_lines]

# ============================================================================
# Ingress pins
# ============================================================================
# The ingress moves to the west end of the north edge, in rev A's order from
# west to east. Each row keeps its rev A pitch on the vertical layer above
# its rev A layer, and both start one corner space from the corner. The
# ingress cells stay where rev A placed them, and only the wires from the
# pins are new. Rev A's ingress registers meet hold partly by the wires from
# their pins: with the pins at the east end of the western third, close to
# rev A's ingress logic, the route step's repair added 681 to 766 hold
# buffers.
set ingress_rows {
  {M5 0.096 {in_valid in_ready in_first in_data[0:127]}}
  {M7 0.128 {in_data[128:255]}}
}
set ingress_share    [expr {1.0 / 3}]
set pin_corner_space 1.0
set track_grid       {M5 {0.048 0.012} M7 {0.064 0.016}}

set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set ingress_ports {}
set pin_places {}
foreach row $ingress_rows {
  lassign $row layer pitch specs
  lassign [dict get $track_grid $layer] track_pitch track_offset
  set names {}
  foreach spec $specs { lappend names {*}[ports_of $spec] }
  set first [expr {$track_offset + ceil(($pin_corner_space - $track_offset) / $track_pitch - 1e-9) * $track_pitch}]
  set last  [expr {$first + ([llength $names] - 1) * $pitch}]
  if {$last > $ingress_share * $die_width - $pin_corner_space} { error "ingress row on $layer does not fit the western third" }
  foreach name $names {
    set along [expr {$first + [lsearch -exact $names $name] * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $along $die_height] -force_to_die_boundary
    set box [[$block findBTerm $name] getBBox]
    set placed [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($placed - $along) > 0.0005 || [$box yMax] != [$die yMax]} {
      error "pin $name went to [format %.3f $placed], planned [format %.3f $along] on the north edge"
    }
    dict set pin_places $name [list $layer $along]
  }
  lappend ingress_ports {*}$names
}

# ============================================================================
# Legalization and routes of the changed nets
# ============================================================================
# Cells that kept their place and size are locked while the new and changed
# ones are legalized, so that only those move. Every signal net of a changed
# cell, and each net whose pin moved, loses its wires and is routed again as
# the incremental session ends.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [placement_of $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched {}
foreach name $ingress_ports {
  set net [[$block findBTerm $name] getNet]
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ============================================================================
# Edit summary
# ============================================================================
set lines {}
lappend lines "Slack by interface on rev A, rev B constraints, rev A's extracted wires (ps)"
lappend lines {*}$before_lines
lappend lines ""
lappend lines "Slack by interface with the new me_ready buffer, before the pins move (ps)"
lappend lines {*}$resized_lines
lappend lines ""
foreach row $ingress_rows {
  lassign $row layer pitch specs
  set names {}
  foreach spec $specs { lappend names {*}[ports_of $spec] }
  lappend lines [format "%-34s %s at %.3f to %s at %.3f um" "north pins on $layer at $pitch um" \
    [lindex $names 0] [lindex [dict get $pin_places [lindex $names 0]] 1] \
    [lindex $names end] [lindex [dict get $pin_places [lindex $names end]] 1]]
}
lappend lines [format "%-34s %s" "me_ready port buffer" $ready_cell]
lappend lines [format "%-34s %s" "nets whose wires were removed" [dict size $touched]]
write_lines [file join $reports eco_edit.rpt] $lines

save_stage 6_grt
