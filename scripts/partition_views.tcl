# ============================================================================
# partition_views.tcl  Slack through each partition pin in a top
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) wdec }
source [file join [file dirname $script_dir] flow setup.tcl]

# SIDE "view" times the top's routed netlist with each partition as the
# Liberty cell and LEF of its views, as the top's layout steps and whole
# sign-off read them. SIDE "netlist" links the partitions' routed netlists
# and parasitics under the top, as scripts/flat_ports.tcl does. One corner a
# session: a second one would mix the views and the clock latencies.
set side       [required_env SIDE]
set mode       [env_or MODE func]
set output     [env_or PINS_FILE ""]
set paths_file [env_or PATHS_FILE ""]
set path_pins  [env_or PATH_PINS ""]

if {[catch {

if {$level_kind ne "top"} { error "partition pins are timed from the top, not from $level" }
if {$side ni {view netlist}} { error "SIDE must be view or netlist, not $side" }
if {$mode ne "func"} { error "the partition views are compared in func only, not $mode" }
if {$output eq "" && $paths_file eq ""} { error "neither PINS_FILE nor PATHS_FILE is set" }
if {($paths_file eq "") != ($path_pins eq "")} { error "PATHS_FILE and PATH_PINS go together" }
set start_time [clock milliseconds]

# ============================================================================
# Inputs
# ============================================================================
# The top's final netlist and extracted parasitics on both sides. The view
# side adds the views that the settings list for the corner, the netlist
# side each partition's routed netlist and parasitics.
set inputs [list $module [file join $build_dir final.v] [file join $build_dir final.spef]]
foreach partition $partitions {
  lappend inputs $partition [file join $views_dir $partition.v] [file join $views_dir $partition.spef]
}
if {$side eq "view"} { set inputs [lrange $inputs 0 2] }
foreach {name netlist_file spef_file} $inputs {
  set folder $name
  if {[info exists level_of_module] && [dict exists $level_of_module $name]} { set folder [dict get $level_of_module $name] }
  set source [file join [file dirname $build_dir] $folder final.odb]
  foreach file [list $netlist_file $spef_file] {
    if {![file exists $file] || [file size $file] == 0} { error "$name: $file is missing or empty" }
    if {[file exists $source] && [file mtime $source] > [file mtime $file] + 1} { error "$name: $file is older than $source" }
  }
}

set view_files {}
foreach partition $partitions {
  set lef [lsearch -all -inline -glob $macro_lefs */$partition.lef]
  set lib [lsearch -all -inline -glob $macro_libs */$partition.@CORNER@.lib]
  if {[llength $lef] != 1 || [llength $lib] != 1} { error "the settings of $level list no single LEF and view of $partition" }
  set lib [string map [list @CORNER@ $corner] [lindex $lib 0]]
  foreach file [list [lindex $lef 0] $lib] {
    if {![file exists $file] || [file size $file] == 0} { error "$partition: $file is missing or empty" }
  }
  dict set view_files $partition [list [lindex $lef 0] $lib]
}

# ============================================================================
# Libraries and netlists
# ============================================================================
if {$side eq "view"} {
  read_physical_libraries
  read_timing_libraries
  read_verilog [file join $build_dir final.v]
  link_design $module
  if {![llength [get_cells -quiet *]]} { error "$module does not link" }
} else {
  set macro_libs [lsearch -all -inline -not -glob $macro_libs [file join $views_dir *]]
  read_timing_libraries
  foreach {name netlist_file spef_file} $inputs {
    read_verilog $netlist_file
  }
  if {![link_design -hier $module]} { error "$module does not link" }
}

# Partition instances: leaf cells of the corner's view, or hierarchical
# instances of the routed netlist
set instances {}
foreach partition $partitions {
  foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
    set name [get_full_name $cell]
    set hierarchical [get_property $cell is_hierarchical]
    if {$side eq "netlist" && !$hierarchical} { error "$name is a leaf, not the $partition netlist" }
    if {$side eq "view"} {
      if {$hierarchical} { error "$name is hierarchical, not the $partition view" }
      set library [get_property [get_property [get_property $cell liberty_cell] library] filename]
      if {[file normalize $library] ne [file normalize [lindex [dict get $view_files $partition] 1]]} {
        error "$name is linked to $library, not to the $corner view"
      }
    }
    dict set instances $name $partition
  }
}
if {![dict size $instances]} { error "no partition instance in $level" }
set sorted {}
foreach name [lsort [dict keys $instances]] { dict set sorted $name [dict get $instances $name] }
set instances $sorted
puts "partitions: [dict size $instances] instances as $side"

# ============================================================================
# Parasitics
# ============================================================================
# Nets that cross a partition edge take the top's wire and, on the netlist
# side, each partition's own. Ports tied to one constant net are summed and
# a net's own coupling is counted at both ends, which the reader reports.
tee -variable spef_text [list read_spef [lindex $inputs 2]]
if {$side eq "netlist"} {
  set spef_of {}
  foreach {name netlist_file spef_file} [lrange $inputs 3 end] { dict set spef_of $name $spef_file }
  dict for {instance partition} $instances {
    tee -variable text [list read_spef -path $instance [dict get $spef_of $partition]]
    append spef_text $text
  }
}
foreach line [split $spef_text \n] {
  if {[string match *STA-3280* $line] || [string match *STA-3493* $line]} continue
  if {[regexp {^(Error|\[ERROR|\[WARNING)} $line]} { error "parasitics: $line" }
}

# A driver without parasitics may drive nothing, or hold a constant from a
# tie cell through buffers and inverters
proc tied {pin} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match TIE* $reference]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $reference]} { return 0 }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction == output"]
    if {[llength $pin] != 1} { return 0 }
  }
  return 0
}

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} { error "parasitics: no annotation report" }
if {$partial > 0} { error "parasitics: $partial partly annotated drivers" }
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found [0-9]+ partially} $annotation] 1]
set idle 0
set constant 0
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "parasitics: unannotated driver $name is not in the design" }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads == 0} {
    incr idle
  } elseif {[get_ports -quiet $name] eq "" && [tied $pin]} {
    incr constant
  } else {
    error "parasitics: $name drives $loads pins without parasitics"
  }
}
puts "parasitics: every loaded net annotated ($idle drivers without loads, $constant constant)"

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
tee -variable sdc_text -quiet [list read_sdc $sdc_func]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects|^Error|\[ERROR} $line]} {
    error "constraints $sdc_func: $line"
  }
}
if {![llength [all_clocks]]} { error "$sdc_func defines no clock" }

# Early and late rising arrival of a clock at a pin, derates included
proc rise_arrival {pin clock} {
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return "early $early late $late"
}

# Port budgets count from a reference register. Constraints that pick it
# with the sign-off's helper let each side pick from the registers that it
# sees, and the register is listed; the hand-off's constraints name it.
set references {}
foreach variable [lsort [info globals]] {
  if {[array exists ::$variable]} continue
  set value [set ::$variable]
  if {[catch {llength $value}] || [llength $value] != 4 || [lindex $value 2] ne "-reference_pin"} continue
  set pin [lindex $value 3]
  lappend references "[lindex $value 1] [get_full_name $pin] [rise_arrival $pin [lindex $value 1]]"
}

# ============================================================================
# Pins
# ============================================================================
# Bus bits in bit order after the bus's name
proc pin_order {a b} {
  set key_a [list $a -1]
  set key_b [list $b -1]
  if {[regexp {^(.+)\[([0-9]+)\]$} $a -> base bit]} { set key_a [list $base $bit] }
  if {[regexp {^(.+)\[([0-9]+)\]$} $b -> base bit]} { set key_b [list $base $bit] }
  set order [string compare [lindex $key_a 0] [lindex $key_b 0]]
  if {$order != 0} { return $order }
  return [expr {[lindex $key_a 1] - [lindex $key_b 1]}]
}

# The logic value that case analysis or a tie cell holds on a pin, or "".
# A hierarchical pin takes its net's driver.
proc held_value {pin} {
  set leaf $pin
  if {[get_property $pin is_hierarchical]} {
    set leaf ""
    foreach candidate [get_fanin -to $pin -levels 1 -pin_levels 1] {
      if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} { set leaf $candidate; break }
    }
    if {$leaf eq ""} { return "" }
  }
  set value [sta::pin_sim_logic_value $leaf]
  return [expr {$value in {0 1} ? $value : ""}]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
}

# One line a pin and check: instance, pin, direction, check, slack in ps,
# startpoint, endpoint, launching and capturing clock, the path's arrival
# and required time, and the slack that clock reconvergence gives it, in
# ps. A pin without a path is written as constant (held by case analysis
# or a tie) or untimed, with dashes for the rest.
set lines [list "# $level, [file tail $build_dir] layout, $side side, mode $mode, $corner ([dict get $corner_tags $corner]), [file tail $sdc_func]"]
lappend lines "# generated by scripts/partition_views.tcl"
if {$side eq "view"} {
  dict for {partition files} $view_files { lappend lines "# $partition: [join $files {, }]" }
} else {
  foreach {name netlist_file spef_file} [lrange $inputs 3 end] { lappend lines "# $name: $netlist_file, $spef_file" }
}
foreach reference $references { lappend lines "# reference register: $reference" }

# The clock pins' loads differ between the sides, so the top's last clock
# buffer before each partition is listed with its arrivals
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict for {instance partition} $instances {
      set pin [get_pins -quiet $instance/[get_full_name $source]]
      if {$pin eq ""} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set driver [lsearch -all -inline -not [lmap candidate $driver {expr {[get_property $candidate is_hierarchical] ? "" : $candidate}}] ""]
      if {[llength $driver] != 1} { error "clock pin [get_full_name $pin] has [llength $driver] drivers" }
      lappend lines "# clock pin: [get_full_name $pin] [get_name $clock] driver [get_full_name $driver] [rise_arrival $driver [get_name $clock]]"
    }
  }
}
lappend lines [join {instance pin direction check slack_ps startpoint endpoint launch_clock capture_clock arrival_ps required_ps crpr_ps} \t]

# A session that only writes paths lists no pins
set count 0
set timed 0
set held 0
set listed [expr {$output eq "" ? {} : [dict keys $instances]}]
foreach instance $listed {
  set names [lsort -command pin_order [lmap pin [get_pins -of_objects [get_cells $instance]] {get_full_name $pin}]]
  if {![llength $names]} { error "$instance has no pins" }
  foreach name $names {
    set pin [get_pins $name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} { error "pin $name has direction $direction" }
    foreach {check type} {setup max hold min} {
      incr count
      set path [lindex [find_timing_paths -through $pin -path_delay $type -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        set state [expr {[held_value $pin] ne "" ? "constant" : "untimed"}]
        if {$state eq "constant"} { incr held }
        lappend lines [join [list $instance $name $direction $check $state - - - - - - -] \t]
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { error "$name: no $check slack" }
      # The path end gives its reconvergence credit in seconds, as a
      # required time change: positive for setup, negative for hold
      set credit [expr {[$path check_crpr] * 1e12 * ($check eq "setup" ? 1 : -1)}]
      lappend lines [join [list $instance $name $direction $check [format %.2f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [format %.2f [get_property $path arrival]] [format %.2f [get_property $path required]] [format %.2f $credit]] \t]
      incr timed
    }
  }
}
lappend lines "# end: $count pin checks, $timed timed, $held constant, [expr {$count - $timed - $held}] untimed, in [expr {([clock milliseconds] - $start_time) / 1000}] s"

# ============================================================================
# Paths
# ============================================================================
# PATH_PINS names pins whose worst setup and hold paths are written in full
# to PATHS_FILE, to read the cause of a difference
if {$paths_file ne ""} {
  set channel [open $paths_file.tmp w]
  puts $channel "Worst paths through partition pins, generated by scripts/partition_views.tcl: [string range [lindex $lines 0] 2 end]"
  close $channel
  foreach name $path_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "PATH_PINS: no pin $name" }
    foreach {check type} {setup max hold min} {
      set channel [open $paths_file.tmp a]
      puts $channel "\n[string repeat = 78]\n$name $check\n[string repeat = 78]"
      close $channel
      report_checks -through $pin -path_delay $type -format full_clock_expanded \
        -fields {input_pin cap slew fanout} -digits 2 >> $paths_file.tmp
    }
  }
  file rename -force $paths_file.tmp $paths_file
  puts "wrote $paths_file: [llength $path_pins] pins"
}

if {$output ne ""} {
  set channel [open $output.tmp w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $output.tmp $output
  puts "wrote $output: $count pin checks"
}

} message]} {
  puts "PARTITION VIEWS FAIL $side: $message"
  exit 2
}
