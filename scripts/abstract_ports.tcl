# ============================================================================
# abstract_ports.tcl  Worst slack at each port from the abstract
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $root_dir scripts port_slack.tcl]

set liberty  [required_env ABSTRACT_LIBERTY]
set abstract [required_env ABSTRACT_LEF]
set sdc_file [required_env ABSTRACT_SDC]
set cell     [env_or ABSTRACT_CELL wdec]
set checks   [env_or CHECKS {setup hold}]
set prefix   [env_or PORTS_PREFIX ""]
set output   [expr {$prefix eq "" ? [required_env PORTS_FILE] : "$prefix.ports"}]
set paths    [required_env PATHS_FILE]

if {[catch {

foreach path [list $liberty $abstract $sdc_file] {
  if {![file exists $path] || [file size $path] == 0} { error "$path is missing or empty" }
}

# ============================================================================
# Abstract in a wrapper
# ============================================================================
# The kit's libraries are read for the port driver only, and first, so that
# the session's time unit is theirs (ps)
read_lef $tech_lef
read_lef $abstract
foreach library [corner_libraries] {
  if {[string match [file join $lib_dir asap7sc7p5t_*] $library]} { read_liberty $library }
}
read_liberty $liberty

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { error "$abstract has no macro $cell" }

set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit {}
  regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
  dict lappend buses $name {*}$bit
  dict set directions $name [string tolower [$mterm getIoType]]
}

set work_dir [file dirname $output]
file mkdir $work_dir
set wrapper [file join $work_dir [file rootname [file tail $output]].v]
set channel [open $wrapper w]
puts $channel "module ${cell}_ports ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range ""
  if {[llength $bits]} { set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $cell block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${cell}_ports
if {[get_property [get_cells block] ref_name] ne $cell} { error "${cell}_ports does not link to $cell" }

# ============================================================================
# Constraints
# ============================================================================
# The port constraints as delivered. Anything in them that matches nothing
# stops the run, since a renamed port would otherwise go untimed.
tee -variable sdc_text -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects|^Error|\[ERROR} $line]} {
    error "constraints $sdc_file: $line"
  }
}
if {![llength [all_clocks]]} { error "$sdc_file defines no clock" }

# ============================================================================
# Port slack
# ============================================================================
set title "abstract [file tail $liberty] with [file tail $sdc_file]"
if {$prefix eq ""} {
  write_port_slacks $title $checks $output $paths
} else {
  write_drive_slacks $title $checks $prefix $paths
}

} message]} {
  puts "PORT SLACK FAIL abstract: $message"
  exit 2
}
