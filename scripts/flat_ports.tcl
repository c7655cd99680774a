# ============================================================================
# flat_ports.tcl  Worst slack at each port across the routed hierarchy
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) wdec }
source [file join [file dirname $script_dir] flow setup.tcl]
set port_slack_netlist 1
source [file join $script_dir port_slack.tcl]

set mode    [env_or MODE func]
set checks  [env_or CHECKS {setup hold}]
set prefix  [env_or PORTS_PREFIX ""]
set output  [expr {$prefix eq "" ? [required_env PORTS_FILE] : ""}]
set paths   [required_env PATHS_FILE]

# The design is read as scripts/flat_timing.tcl reads the routed top: the
# top's final netlist and extracted parasitics, each partition's routed
# netlist and parasitics from the views folder, the cell and SRAM libraries
# of one corner and the top's constraints with propagated clocks. A second
# corner in the same session would mix its views and clock latencies.
if {[catch {

if {$level_kind ne "top"} { error "port slack across the hierarchy starts from the top, not from $level" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set sdc_file [env_or PORTS_SDC [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]]
if {![file exists $sdc_file]} { error "constraints $sdc_file are missing" }

# ============================================================================
# Netlists and libraries
# ============================================================================
set inputs [list $module [file join $build_dir final.v] [file join $build_dir final.spef]]
foreach partition $partitions {
  lappend inputs $partition [file join $views_dir $partition.v] [file join $views_dir $partition.spef]
}
foreach {name netlist_file spef_file} $inputs {
  set folder $name
  if {[info exists level_of_module] && [dict exists $level_of_module $name]} { set folder [dict get $level_of_module $name] }
  set source [file join [file dirname $build_dir] $folder final.odb]
  if {$name eq $module} { set source [file join $build_dir final.odb] }
  foreach file [list $netlist_file $spef_file] {
    if {![file exists $file] || [file size $file] == 0} { error "$name: $file is missing or empty" }
    if {[file exists $source] && [file mtime $source] > [file mtime $file] + 1} { error "$name: $file is older than $source" }
  }
}

set macro_libs [lsearch -all -inline -not -glob $macro_libs [file join $views_dir *]]
read_timing_libraries
foreach {name netlist_file spef_file} $inputs {
  read_verilog $netlist_file
}
link_design -hier $module

set instances {}
foreach partition $partitions {
  foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
    if {![get_property $cell is_hierarchical]} { error "[get_full_name $cell] is a leaf, not the $partition netlist" }
    dict set instances [get_full_name $cell] $partition
  }
}
if {![dict size $instances]} { error "no partition instance in $level" }
puts "partitions: [dict size $instances] instances, [llength [get_cells -hierarchical *]] cells in all"

# ============================================================================
# Parasitics
# ============================================================================
set spef_of [dict create $module [lindex $inputs 2]]
foreach {name netlist_file spef_file} [lrange $inputs 3 end] { dict set spef_of $name $spef_file }
tee -variable spef_text [list read_spef [dict get $spef_of $module]]
dict for {instance partition} $instances {
  tee -variable text [list read_spef -path $instance [dict get $spef_of $partition]]
  append spef_text $text
}
foreach line [split $spef_text \n] {
  if {[string match *STA-3280* $line] || [string match *STA-3493* $line]} continue
  if {[regexp {^(Error|\[ERROR|\[WARNING)} $line]} { error "parasitics: $line" }
}

# A driver without parasitics may drive nothing, or hold a constant from a
# tie cell through buffers and inverters. Any other one, or a partly
# annotated net, stops the run.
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
tee -variable sdc_text -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects|^Error} $line]} {
    error "constraints $sdc_file: $line"
  }
}

# The chip's registers share none of the block's clock tree, so a
# reference for the chip's view takes no reconvergence credit
set crpr [env_or CRPR 1]
if {$crpr ni {0 1}} { error "CRPR must be 0 or 1, not $crpr" }
set ::sta_crpr_enabled $crpr

# ============================================================================
# Port slack
# ============================================================================
set title "flat $level, [file tail $build_dir] layout, mode $mode, $corner ([dict get $corner_tags $corner]), [file tail $sdc_file], reconvergence credit [expr {$crpr ? {on} : {off}}]"
if {$prefix eq ""} {
  write_port_slacks $title $checks $output $paths
} else {
  write_drive_slacks $title $checks $prefix $paths
}

} message]} {
  puts "PORT SLACK FAIL flat: $message"
  exit 2
}
