# ============================================================================
# strip_crossings.tcl  Nets across vertical lines of the top's strip
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set design [env_or DESIGN [file join $build_dir placed.odb]]
set step   [env_or STEP 1.0]
set report [env_or REPORT [file join $build_dir reports strip_crossings.rpt]]
if {![file exists $design]} { error "design $design is missing" }
read_db $design

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Partitions and the strip's foot
# ----------------------------------------------------------------------------
# The strip starts at the partitions' lowest north edge. In a folded top it
# ends at the north row's south edge, and is the spine between the rows.
set spans {}
set strip_low ""
set strip_high ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$inst getName] [$box xMin] [$box xMax]]
  if {$strip_low eq "" || [$box yMax] < $strip_low} { set strip_low [$box yMax] }
  if {$strip_high eq "" || [$box yMin] > $strip_high} { set strip_high [$box yMin] }
}
if {![llength $spans]} { error "$design holds no partition" }
if {$strip_high <= $strip_low} { set strip_high [$core yMax] }
set spans [lsort -integer -index 1 $spans]

proc in_strip {box} {
  return [expr {[$box yMax] >= $::strip_low && [$box yMin] <= $::strip_high}]
}

# ----------------------------------------------------------------------------
# Horizontal extent of each net that reaches the strip
# ----------------------------------------------------------------------------
# A net counts when one of its pins lies in the strip or on a partition
# edge that faces it. Nets between partitions only (the partial sums) cross the
# channels below the strip and are left out. Supply and clock nets are
# left out too.
set extents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set in_strip 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[in_strip $box]} { set in_strip 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[in_strip $box]} { set in_strip 1 }
  }
  if {!$in_strip || [llength $xs] < 2} continue
  if {[$net isSpecial] || $clock} continue
  lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
if {![llength $extents]} { error "no net reaches the strip of $design" }

# ----------------------------------------------------------------------------
# Crossings on lines step um apart
# ----------------------------------------------------------------------------
# Counted by sweeping the sorted net ends
set events {}
foreach extent $extents {
  lassign $extent lx ux
  if {$ux > $lx} {
    lappend events [list $lx 1] [list $ux -1]
  }
}
set events [lsort -integer -index 0 $events]
set lines {}
set open 0
set index 0
set count [llength $events]
for {set x [expr {[$core xMin] + [dbu $step] / 2}]} {$x < [$core xMax]} {set x [expr {$x + [dbu $step]}]} {
  while {$index < $count && [lindex $events $index 0] <= $x} {
    incr open [lindex $events $index 1]
    incr index
  }
  lappend lines [list $x $open]
}

proc region_of {x} {
  set previous "core_west"
  foreach span $::spans {
    lassign $span name lx ux
    if {$x < $lx} { return "channel west of $name" }
    if {$x <= $ux} { return $name }
  }
  return "core_east"
}

set worst {0 0}
set by_region {}
foreach line $lines {
  lassign $line x open
  if {$open > [lindex $worst 1]} { set worst $line }
  set region [region_of $x]
  if {![dict exists $by_region $region] || $open > [lindex [dict get $by_region $region] 1]} {
    dict set by_region $region $line
  }
}

set out [open $report w]
puts $out "Nets across vertical lines of the strip, $design"
puts $out [format "%-28s %12s %8s" region "worst x (um)" nets]
dict for {region line} $by_region {
  puts $out [format "%-28s %12.1f %8d" $region [microns [lindex $line 0]] [lindex $line 1]]
}
puts $out [format "%-28s %12.1f %8d" "whole strip" [microns [lindex $worst 0]] [lindex $worst 1]]
puts $out [format "%-28s %12d" "nets reaching the strip" [llength $extents]]
close $out
puts [exec cat $report]
