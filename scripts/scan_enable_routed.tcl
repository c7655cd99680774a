# ============================================================================
# scan_enable_routed.tcl  Routed scan enable arrivals across the hierarchy
# ============================================================================

set misses 0

proc miss {check text} {
  incr ::misses
  puts [format "MISS  %-12s %s" $check $text]
}

proc pass {check text} {
  puts [format "ok    %-12s %s" $check $text]
}

# Anything that can't be read ends the run with exit code 2
if {[catch {

if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) wdec }
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
if {$level_kind ne "top"} { error "the scan enable is timed from the top, not from $level" }

set report_file [env_or REPORT [file join $root_dir build flat scan_enable.rpt]]
file mkdir [file dirname $report_file]

# ============================================================================
# Inputs
# ============================================================================
# The top's final netlist and extracted parasitics, and the partitions' as
# flow/views.tcl copies them from their routed layouts
set inputs [list $module [file join $build_dir final.v] [file join $build_dir final.spef]]
foreach partition $partitions {
  lappend inputs $partition [file join $views_dir $partition.v] [file join $views_dir $partition.spef]
}
foreach {name netlist_file spef_file} $inputs {
  # A grade's settings map each module to the level folder that built it
  set folder $name
  if {[info exists level_of_module] && [dict exists $level_of_module $name]} { set folder [dict get $level_of_module $name] }
  set source [file join [file dirname $build_dir] $folder final.odb]
  foreach file [list $netlist_file $spef_file] {
    if {![file exists $file] || [file size $file] == 0} { error "$name: $file is missing or empty" }
    if {[file exists $source] && [file mtime $source] > [file mtime $file] + 1} { error "$name: $file is older than $source" }
  }
}

# Cell and SRAM libraries only: the partitions are timed by their netlists
set macro_libs [lsearch -all -inline -not -glob $macro_libs [file join $views_dir *]]
read_timing_libraries

foreach {name netlist_file spef_file} $inputs {
  read_verilog $netlist_file
}
if {![link_design -hier $module]} { error "$level does not link" }

set instances {}
foreach partition $partitions {
  foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
    if {![get_property $cell is_hierarchical]} { error "[get_full_name $cell] is a leaf, not the $partition netlist" }
    dict set instances [get_full_name $cell] $partition
  }
}
if {![dict size $instances]} { error "no partition instance in $level" }

# ============================================================================
# Parasitics
# ============================================================================
# Summed port nets (STA-3280) and a net's coupling to itself (STA-3493) are
# expected, as in flat timing
set spef_of [dict create $module [lindex $inputs 2]]
foreach {name netlist_file spef_file} [lrange $inputs 3 end] { dict set spef_of $name $spef_file }
tee -variable spef_text -quiet [list read_spef [dict get $spef_of $module]]
dict for {instance partition} $instances {
  tee -variable text -quiet [list read_spef -path $instance [dict get $spef_of $partition]]
  append spef_text $text
}
foreach line [split $spef_text \n] {
  if {[regexp {STA-3280|STA-3493} $line]} continue
  if {[regexp {^(Error|\[ERROR|\[WARNING)} $line]} { error "parasitics: $line" }
}

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found [0-9]+ unannotated drivers\.\n(.*?)Found [0-9]+ partially[^\n]*\n?(.*)$} $annotation -> listing partial_listing]} {
  error "parasitics: no annotation report"
}
set unannotated {}
foreach name [split "$listing\n$partial_listing" \n] {
  set name [string trim $name]
  if {$name ne ""} { dict set unannotated $name 1 }
}

# ============================================================================
# Constraints
# ============================================================================
# Mode shift, propagated clocks through every level's tree
set ::clock_tree_built 1
tee -variable sdc_text -quiet [list read_sdc $sdc_shift]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects|^Error} $line]} {
    error "constraints $sdc_shift: $line"
  }
}

# Shift holds scan_en at 1 by case analysis, which leaves its tree without
# arrivals. The case is removed in this session only, so the constraints' own
# input delay (3 ns after the mean clock arrival) launches scan_en as data on
# clk and each SE pin's setup check binds it.
set port [get_ports $scan_enable_port]
if {$port eq ""} { error "no port $scan_enable_port" }
unset_case_analysis $port

# The specification's budget for every port in shift: the 10 ns period less
# the 3 ns input delay and the 27 ps setup uncertainty. LIMIT overrides it.
set period [get_property [get_clocks clk] period]
set limit [env_or LIMIT [expr {$period - 3000.0 - 27.0}]]
if {![string is double -strict $limit]} { error "LIMIT must be a time in ps, not $limit" }

# ============================================================================
# Tree
# ============================================================================
# The enable's nets from the port through repeaters and partition pins. Every
# driver on them must carry extracted parasitics.
proc owner {name} {
  foreach instance [dict keys $::instances] {
    if {[string match "$instance/*" $name]} { return $instance }
  }
  return $::module
}

set tree_pins {}
set tree_loads {}
set repeaters 0
set depth 0
set other_loads {}
set queue [list [get_nets -of_objects $port] 0]
if {[dict exists $unannotated $scan_enable_port]} { error "parasitics: the net of port $scan_enable_port has none" }
while {[llength $queue]} {
  set queue [lassign $queue net net_depth]
  set depth [expr {max($depth, $net_depth)}]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      if {[dict exists $unannotated $name]} { error "parasitics: scan enable driver $name has none" }
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet $name]
      if {$inner eq ""} { error "no net inside partition pin $name" }
      lappend queue $inner $net_depth
      continue
    }
    dict set tree_loads $name 1
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $reference]} {
      incr repeaters
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      lappend queue [get_nets -of_objects $output] [expr {$net_depth + 1}]
    } elseif {[regexp {^(SDF|ICG)} $reference] && [get_property $pin name] eq "SE"} {
      dict set tree_pins $name 1
    } else {
      lappend other_loads $name
    }
  }
}
if {![dict size $tree_pins]} { error "$scan_enable_port reaches no SE pin" }

# ============================================================================
# Arrivals
# ============================================================================
# Late arrival at every SE pin of a scan flip-flop or clock gate, derates
# included, counted from the port's own edge: the driver at the port and the
# wire are part of the delay, the input delay is not.
proc finite {value} {
  return [expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}]
}

set rise [get_property $port arrival_max_rise]
set fall [get_property $port arrival_max_fall]
if {![finite $rise] || ![finite $fall]} { error "no arrival at port $scan_enable_port" }
set launch [expr {max($rise, $fall)}]

set levels [concat [list $module] [dict keys $instances]]
foreach name $levels {
  dict set by_level $name [dict create pins 0 flops 0 gates 0 timed 0 low inf high -inf sum 0.0 slew 0.0 slack inf worst ""]
}
set no_arrival {}
set off_tree {}
set no_check {}
set worst_delay -inf
set worst_pin ""
set worst_slack inf
set slack_pin ""
set cells [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"]
foreach cell $cells {
  set pin [get_pins -quiet "[get_full_name $cell]/SE"]
  if {$pin eq ""} { error "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin" }
  set name [get_full_name $pin]
  set owner [owner $name]
  set row [dict get $by_level $owner]
  dict incr row pins
  dict incr row [expr {[string match ICG* [get_property $cell ref_name]] ? "gates" : "flops"}]
  dict set by_level $owner $row

  if {![dict exists $tree_pins $name]} { lappend off_tree $name; continue }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![finite $rise] || ![finite $fall]} { lappend no_arrival $name; continue }
  set delay [expr {max($rise, $fall) - $launch}]
  set slew  [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {![finite $slack]} { lappend no_check $name; set slack inf }

  dict incr row timed
  dict set row sum [expr {[dict get $row sum] + $delay}]
  dict set row low [expr {min([dict get $row low], $delay)}]
  dict set row slew [expr {max([dict get $row slew], $slew)}]
  dict set row slack [expr {min([dict get $row slack], $slack)}]
  if {$delay > [dict get $row high]} {
    dict set row high $delay
    dict set row worst $name
  }
  dict set by_level $owner $row
  if {$delay > $worst_delay} { set worst_delay $delay; set worst_pin $name }
  if {$slack < $worst_slack} { set worst_slack $slack; set slack_pin $name }
}

# ============================================================================
# Report
# ============================================================================
set report [open $report_file w]
puts $report "Scan enable of $level in mode shift at the $corner corner ([dict get $corner_tags $corner]), extracted parasitics of every level, propagated clocks"
puts $report "Late arrivals with derates, counted from the edge at port $scan_enable_port"
puts $report ""
puts $report [format "%-24s %s" "launch at the port (ps)" [format %.1f $launch]]
puts $report [format "%-24s %d" "repeaters" $repeaters]
puts $report [format "%-24s %d" "repeater levels" $depth]
puts $report [format "%-24s %d" "SE pins on the tree" [dict size $tree_pins]]
puts $report [format "%-24s %d" "other loads" [llength $other_loads]]
puts $report ""
set row_format "%-10s %6s %6s %6s %10s %10s %10s %10s %10s  %s"
puts $report [format $row_format level pins flops gates "min (ps)" "max (ps)" "mean (ps)" "slew (ps)" "slack (ps)" "worst pin"]
foreach name $levels {
  dict with by_level $name {
    if {$timed} {
      puts $report [format $row_format $name $pins $flops $gates [format %.1f $low] [format %.1f $high] \
        [format %.1f [expr {$sum / $timed}]] [format %.1f $slew] [format %.1f $slack] $worst]
    } else {
      puts $report [format $row_format $name $pins $flops $gates - - - - - -]
    }
  }
  set row [dict get $by_level $name]
  if {[dict get $row pins] == 0} {
    miss level "$name: no SE pin of a scan flip-flop or clock gate"
  } elseif {[dict get $row timed] == 0} {
    miss level "$name: none of its [dict get $row pins] SE pins is timed from $scan_enable_port"
  } else {
    pass level [format "%-9s %5d SE pins, %.1f to %.1f ps" $name [dict get $row pins] [dict get $row low] [dict get $row high]]
  }
}
puts $report ""
puts $report [format "worst arrival: %.1f ps at %s, limit %.1f ps" $worst_delay $worst_pin $limit]
puts $report [format "worst setup slack at an SE pin: %.1f ps at %s" $worst_slack $slack_pin]

# Slew against the library's limit at each load of the tree, which the case
# analysis of both modes hides from every other check
tee -variable slew_text -quiet {report_check_types -max_slew -violators}
set over {}
foreach line [split $slew_text \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name pin_limit slew]} {
    if {[dict exists $tree_loads $name]} { lappend over [list $name $pin_limit $slew] }
  }
}
set over [lsort -real -decreasing -index 2 $over]
if {[llength $over]} {
  puts $report "\nloads of the tree over their library slew limit: [llength $over]"
  foreach entry $over { puts $report [format "  %-60s %8.1f %8.1f" {*}$entry] }
  lassign [lindex $over 0] name pin_limit slew
  miss slew [format "%d loads of the tree over their slew limit, worst %.1f ps at %s (limit %.1f ps)" [llength $over] $slew $name $pin_limit]
} else {
  puts $report "\nloads of the tree over their library slew limit: none"
  pass slew "no load of the tree over its library slew limit"
}

foreach {check names text} [list \
  timed   $no_arrival "SE pins without an arrival" \
  tree    $off_tree   "SE pins that the scan enable tree does not reach" \
  check   $no_check   "SE pins without a setup check"] {
  if {![llength $names]} continue
  puts $report "\n$text: [llength $names]"
  foreach name [lrange $names 0 19] { puts $report "  $name" }
  miss $check "[llength $names] $text, first [lindex $names 0]"
}
close $report

if {$worst_pin ne ""} {
  if {$worst_delay > $limit} {
    miss arrival [format "%.1f ps at %s, over %.1f ps" $worst_delay $worst_pin $limit]
  } else {
    pass arrival [format "worst %.1f ps at %s, limit %.1f ps" $worst_delay $worst_pin $limit]
  }
  if {$worst_slack < 0} {
    miss setup [format "%.1f ps at %s" $worst_slack $slack_pin]
  } else {
    pass setup [format "worst %.1f ps at %s" $worst_slack $slack_pin]
  }

  set report [open $report_file a]
  puts $report "\n[string repeat = 78]\nWorst arrival\n[string repeat = 78]"
  close $report
  report_checks -from $port -to [get_pins $worst_pin] -path_delay max -fields {cap slew fanout} >> $report_file
}

} error]} {
  puts "MISS  unreadable   $error"
  exit 2
}

puts "report: $report_file"
if {$misses} {
  puts "scan enable of $level at $corner: $misses misses"
  exit 1
}
puts "scan enable of $level at $corner: every SE pin within [format %.1f $limit] ps"
