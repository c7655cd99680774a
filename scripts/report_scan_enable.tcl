# ============================================================================
# report_scan_enable.tcl  Fanout and transition of the scan enable tree
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set design [env_or DESIGN [file join $build_dir placed.odb]]
if {![file exists $design]} { error "design $design is missing" }
read_db $design
read_timing_libraries
source $rc_script

set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "no scan enable net $scan_enable_port" }

# Both modes hold the enable by case analysis, which leaves its tree untimed.
# It is timed here from the port driver of the constraints, as one edge.
create_clock -name shift -period 10000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $scan_enable_port]
set_input_delay 0 -clock shift [get_ports $scan_enable_port]
estimate_parasitics -placement

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc worst_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [get_property $pin slew_max]
}

proc wire_span {net} {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# ============================================================================
# Tree
# ============================================================================
set rows {}
set loads_by_kind {}
set worst 0.0
set widest 0
set deepest 0
set repeaters 0
set queue [list $scan_enable 0]
while {[llength $queue]} {
  set queue [lassign $queue net level]
  set deepest [expr {max($deepest, $level)}]
  set fanout 0
  set net_worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    set slew [worst_slew $iterm]
    set net_worst [expr {max($net_worst, $slew)}]
    if {[is_repeater $inst]} {
      incr repeaters
      lappend queue [[$inst findITerm Y] getNet] [expr {$level + 1}]
    } else {
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Z]+)[a-z0-9]*_ASAP7} $master -> kind]} { set kind $master }
      set key "$kind/[[$iterm getMTerm] getName]"
      lassign [expr {[dict exists $loads_by_kind $key] ? [dict get $loads_by_kind $key] : {0 0.0}}] count kind_worst
      dict set loads_by_kind $key [list [incr count] [expr {max($kind_worst, $slew)}]]
    }
  }
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  lappend rows [list $level [$net getName] $driver_name $fanout [wire_span $net] $net_worst]
  set worst  [expr {max($worst, $net_worst)}]
  set widest [expr {max($widest, $fanout)}]
}

# ============================================================================
# Report
# ============================================================================
set file [file join $build_dir reports scan_enable.rpt]
set report [open $file w]
puts $report [format "%-28s %s" "design" $design]
puts $report [format "%-28s %d" "tree levels" [expr {$deepest + 1}]]
puts $report [format "%-28s %d" "repeaters" $repeaters]
puts $report [format "%-28s %d" "largest fanout" $widest]
puts $report [format "%-28s %.1f" "worst transition (ps)" $worst]
puts $report ""
puts $report [format "%-28s %7s %12s" "loads" count "slew (ps)"]
foreach kind [lsort [dict keys $loads_by_kind]] {
  puts $report [format "%-28s %7d %12.1f" $kind {*}[dict get $loads_by_kind $kind]]
}
puts $report ""
puts $report [format "%-6s %-34s %-22s %7s %10s %12s" level net driver fanout "span (um)" "slew (ps)"]
foreach row [lsort -integer -index 0 $rows] {
  puts $report [format "%-6d %-34s %-22s %7d %10.1f %12.1f" {*}$row]
}
close $report
puts [exec cat $file]
