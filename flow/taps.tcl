# ============================================================================
# taps.tcl  Well taps in every row, channel rows included
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set tap   [$db findMaster $tap_master]
if {$tap eq "NULL"} { error "tap cell $tap_master not found" }

# Every row piece left by the macro cut gets a tap at each end and further
# taps no more than the tap pitch apart, however short the piece. The stock
# command skips short pieces beside macros, which leaves the pin channels
# untapped.
set tap_sites [expr {[$tap getWidth] / [[$tap getSite] getWidth]}]
set taps 0
set row_index 0
set widest 0.0
foreach row [$block getRows] {
  set sites      [$row getSiteCount]
  set site_width [[$row getSite] getWidth]
  set origin     [$row getOrigin]
  set last_site  [expr {$sites - $tap_sites}]
  if {$last_site < 0} { error "row [$row getName] is narrower than a tap" }
  set gaps [expr {max(1, int(ceil([microns [expr {$sites * $site_width}]] / $tap_pitch)))}]
  set widest [expr {max($widest, [microns [expr {$last_site * $site_width}]] / $gaps)}]
  set placed {}
  for {set index 0} {$index <= $gaps} {incr index} {
    set site_index [expr {int(round(double($last_site) * $index / $gaps))}]
    if {$site_index in $placed} continue
    lappend placed $site_index
    set inst [odb::dbInst_create $block $tap "TAP_${row_index}_$index"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[lindex $origin 0] + $site_index * $site_width}] [lindex $origin 1]
    $inst setPlacementStatus FIRM
    incr taps
  }
  incr row_index
}

set report [open [file join $build_dir reports taps.rpt] w]
puts $report [format "%-24s %d" "rows" $row_index]
puts $report [format "%-24s %d" "taps" $taps]
puts $report [format "%-24s %.2f um" "largest tap spacing" $widest]
close $report
puts [exec cat [file join $build_dir reports taps.rpt]]

save_stage 3_taps
