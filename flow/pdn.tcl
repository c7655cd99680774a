# ============================================================================
# pdn.tcl  Partition power grid, M1 rails to M6 supply pins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 3_taps

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M6 straps are the partition's supply pins, which the top level joins from
# M7. Their width and pitch are the level's own (supply_straps).
# Rails run on M1 and M2 together, as in the kit's own grid. The M2 rail more
# than halves the resistance of the 18 nm M1 rail, which held most of the
# drop, and it gives every rail V1 its M2 end cap. A V1 without one must
# stand 30 nm corner to corner from the next V1, and a signal or cell V1 on
# the neighbouring M2 track stands only 27 nm from a rail's.
# M5 sets stand 5.4 um apart. With M1 rails alone and M5 sets 10.8 um apart,
# the routed partitions dropped 1.4% of the supply against their 1% share, at
# clock buffers midway between sets. The rails and the pitch took the same
# placements to about 0.5%. A set blocks about 10 of the 112 M5 tracks in
# each pitch, and the partitions used under a quarter of M5 in global route.
# The top's rows in the channels between partitions are under 8 um wide, and
# 5.4 um reaches every one of them too.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.7
lassign $supply_straps strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level_kind eq "top"} {
  # --------------------------------------------------------------------------
  # Top mesh
  # --------------------------------------------------------------------------
  # M7 pairs cross the partitions' M6 supply pins. M8 and M9 pairs stand under
  # every bump row and column of the checkerboard and midway between them,
  # each pair centred on its line, so that a bump of either rail lands on a
  # strap of its own.
  # The kit's V6 and V8 spacing needs wider cut pitches than the default
  # via arrays.
  set bump_columns [expr {int(floor(([microns [[$block getDieArea] dx]] - 2 * $bump_edge) / $bump_pitch)) + 1}]
  set bump_rows    [expr {int(floor(([microns [[$block getDieArea] dy]] - 2 * $bump_edge) / $bump_pitch)) + 1}]
  set bump_x0      [expr {([microns [[$block getDieArea] dx]] - ($bump_columns - 1) * $bump_pitch) / 2}]
  set bump_y0      [expr {([microns [[$block getDieArea] dy]] - ($bump_rows - 1) * $bump_pitch) / 2}]
  set mesh_width   1.6
  set mesh_spacing 1.6
  set mesh_pitch   [expr {$bump_pitch / 2}]
  set core         [$block getCoreArea]

  # Offset of the first strap's centre line from the core edge, for a pair
  # centred on the line through the origin
  proc pair_offset {origin core_edge pitch width spacing} {
    set first [expr {$origin - ($spacing + $width) / 2}]
    set offset [expr {fmod($first - $core_edge, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    return [format %.3f $offset]
  }

  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $mesh_m7_pitch -offset [expr {$mesh_m7_pitch / 2}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $bump_y0 [microns [$core yMin]] $mesh_pitch $mesh_width $mesh_spacing]
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $bump_x0 [microns [$core xMin]] $mesh_pitch $mesh_width $mesh_spacing]

  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # --------------------------------------------------------------------------
  # Partition grid
  # --------------------------------------------------------------------------
  # Only vias: the core's M7 straps run over each partition and land on its
  # M6 supply pins.
  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # The kit's technology gives M8 and M9 no resistance, which stops drop
  # analysis, so they take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
} else {
  # --------------------------------------------------------------------------
  # Macro grid
  # --------------------------------------------------------------------------
  # Each SRAM gets two sets of M5 straps of its own across its M4 supply
  # stripes, whatever the phase of the core straps, and the core's M6 straps
  # cross them. The macro's 8 mW comes down these straps, which at 0.120 um
  # dropped 1.1% of the supply at the SRAMs and at 0.216 um about 0.5%. The
  # wider sets block about 28 of the 348 M5 tracks over a macro, so read data
  # keeps the rest. The straps land on the stripes through vias of the
  # project's own, placed below.
  set macro_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_cells [[$inst getMaster] getName] }
  }
  set macro_cells [lsort -unique $macro_cells]
  if {[llength $macro_cells] > 0} {
    define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
      -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
    add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 8.0 -offset 3.0
    add_pdn_connect -grid macros -layers {M5 M6}
  }
}

set failed_vias [file join $build_dir reports pdn_failed_vias.rpt]
file delete $failed_vias
pdngen -failed_via_report $failed_vias

# At the top, an M7 strap can graze the end of a channel's M6 strap, which
# stops short of the partition's obstruction. Such a sliver, narrower than
# one cut, takes no via, and the channel strap still meets the next M7
# straps in full. Every other via left out stops the flow.
set min_cut 0.072
set slivers 0
if {[file exists $failed_vias]} {
  set text [split [read [set channel [open $failed_vias]]] \n]
  close $channel
  set kind ""
  foreach line $text {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    if {$level_kind eq "top" && $kind eq "Build - core - M6 -> M7" && $x1 - $x0 < $min_cut} {
      incr slivers
      continue
    }
    error "the grid left a via out ($kind at $x0 $y0): see $failed_vias"
  }
  if {$slivers == 0} { error "unparsed failed-via report: see $failed_vias" }
  puts "M6 to M7 slivers without a via: $slivers"
}

# ----------------------------------------------------------------------------
# SRAM landing vias
# ----------------------------------------------------------------------------
# The SRAM's M4 supply stripes are 0.096 um tall and its M4 obstruction
# covers the rest of the macro, so a via from M5 must keep its M4 within the
# stripe. The grid's own vias fill the stripe's height, and a vertical M4
# edge of 0.096 um, an even multiple of the 0.024 um minimum width, breaks
# the kit's rule M4.W.3 (1,260 markers over the SRAMs in the top's deck
# run). This via's M4 covers the stripe's lower 0.072 um (three times the
# minimum width, with its edges on the 0.024 um grid), and one slot cut of
# 0.216 x 0.024 um sits 0.012 um above the stripe's foot.
if {$level_kind ne "top" && [llength $macro_cells] > 0} {
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create $block sram_m4_m5]
  odb::dbBox_create $via [$tech findLayer M4] [dbu -0.108] [dbu -0.036] [dbu 0.108] [dbu 0.036]
  odb::dbBox_create $via [$tech findLayer V4] [dbu -0.108] [dbu -0.024] [dbu 0.108] [dbu 0.000]
  odb::dbBox_create $via [$tech findLayer M5] [dbu -0.108] [dbu -0.024] [dbu 0.108] [dbu 0.000]

  set landed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # The macro grid's M5 straps of this net
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDX] != [dbu 0.216]} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL"} { error "[$inst getName] has no $net_name pin" }
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          if {[$rect dy] != [dbu 0.096]} { error "a $net_name stripe of [$inst getName] is [microns [$rect dy]] um tall, not 0.096" }
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < [$rect xMin] || $sx1 > [$rect xMax] || $sy0 > [$rect yMin] || $sy1 < [$rect yMax]} continue
            odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {[$rect yMin] + [dbu 0.036]}] STRIPE
            incr landed
          }
        }
      }
    }
  }
  if {$landed == 0} { error "no SRAM landing via was placed" }
  puts "SRAM landing vias: $landed"
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Each bump of the checkerboard feeds its rail at three points on the M9
# strap under its pad: the centre and the feed offset either side. The list
# is written for the sign-off's power sources.
if {$level_kind eq "top"} {
  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
        dict lappend straps $net [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  set feeds {VDD {} VSS {}}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set x   [expr {$bump_x0 + $column * $bump_pitch}]
      set y   [expr {$bump_y0 + $row * $bump_pitch}]
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set landing ""
      foreach strap [dict get $straps $net] {
        lassign $strap lx ly ux uy
        if {$lx >= $x - $bump_pad / 2 && $ux <= $x + $bump_pad / 2 && $ly <= $y - $bump_feed_offset && $uy >= $y + $bump_feed_offset} {
          set landing [expr {($lx + $ux) / 2}]
        }
      }
      if {$landing eq ""} { error [format "no %s strap under the bump at %.3f %.3f" $net $x $y] }
      foreach offset [list -$bump_feed_offset 0 $bump_feed_offset] {
        dict lappend feeds $net [format {["%s", %.3f, %.3f]} $supply_pin_layer $landing [expr {$y + $offset}]]
      }
    }
  }
  set bumps [open [file join $build_dir bumps.toml] w]
  puts $bumps "# Bump feed points of $level, written by flow/pdn.tcl"
  puts $bumps [format "# %d columns from x = %.3f and %d rows from y = %.3f, %.1f um apart; VDD where column plus row is even" \
    $bump_columns $bump_x0 $bump_rows $bump_y0 $bump_pitch]
  puts $bumps "\[power\]"
  foreach net {VDD VSS} {
    puts $bumps "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "],\n\]"
  }
  close $bumps
  puts [format "bumps: %d VDD and %d VSS, feed points in %s" \
    [expr {[llength [dict get $feeds VDD]] / 3}] [expr {[llength [dict get $feeds VSS]] / 3}] [file join $build_dir bumps.toml]]
}

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $build_dir reports pdn_$net.rpt]
}

save_stage 4_pdn
