# ============================================================================
# handoff_port_check.tcl  Port constraints read against the abstract
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set liberty  [required_env HANDOFF_LIBERTY]
set abstract [required_env HANDOFF_LEF]
set sdc_file [required_env HANDOFF_SDC]
set cell     [required_env HANDOFF_CELL]
set work_dir [required_env HANDOFF_WORK]

proc fail {text} {
  puts "PORT CONSTRAINTS FAIL [file tail $::sdc_file]: $text"
  exit 1
}

# Runs a command and fails on any warning or error that it prints or
# raises, but for the warnings with the codes given. Every line that a
# warning prints is quoted, so that the objects behind it are named.
proc run_clean {what command {allowed {}} {quiet 0}} {
  set options [expr {$quiet ? "-quiet" : ""}]
  if {[catch {tee -variable text {*}$options [list uplevel #0 $command]} message]} {
    fail "$what stopped: $message"
  }
  set found {}
  set quoting 0
  foreach line [split $text \n] {
    if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> code] && $code in $allowed} {
      set quoting 0
    } elseif {[regexp -nocase {\[(WARNING|ERROR)|^(Error|Warning)} $line]} {
      lappend found [string trim $line]
      set quoting 1
    } elseif {$quoting && [regexp {^\s+\S} $line]} {
      lappend found [string trim $line]
    } else {
      set quoting 0
    }
  }
  if {[llength $found]} { fail "$what: [join [lrange $found 0 19] { | }]" }
  return $text
}

foreach path [list $liberty $abstract $sdc_file] {
  if {![file exists $path]} { fail "$path is missing" }
}
file mkdir $work_dir

# ============================================================================
# Abstract alone
# ============================================================================
# The kit's cells are read only for the port driver that the constraints
# name. The design holds one instance, the block's Liberty cell, and the
# block's LEF gives its ports.
read_lef $tech_lef
foreach flavor $cell_suffix {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
run_clean "reading $abstract" [list read_lef $abstract]
foreach library [corner_libraries] {
  if {[string match [file join $lib_dir asap7sc7p5t_*] $library]} { read_liberty $library }
}

# A pin without a timing group is one that the view's mode holds constant
# (the scan outputs in func). It is listed, and its constraints must still
# match it.
set view_text [run_clean "reading $liberty" [list read_liberty $liberty] {STA-9716}]

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { fail "$abstract has no macro $cell" }

# Wrapper whose ports are the block's signal pins, buses kept whole
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  if {$direction ni {input output inout}} { fail "pin [$mterm getName] has direction $direction" }
  if {[regexp {^(.+)\[([0-9]+)\]$} [$mterm getName] -> name bit]} {
    dict lappend buses $name $bit
    dict set directions $name $direction
  } else {
    dict set buses [$mterm getName] {}
    dict set directions [$mterm getName] $direction
  }
}
if {![dict size $buses]} { fail "macro $cell has no signal pin" }

set wrapper_name ${cell}_ports
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file join $work_dir [file tail $sdc_file].v]
set channel [open $wrapper w]
puts $channel "module $wrapper_name ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $cell block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

run_clean "reading $wrapper" [list read_verilog $wrapper]
run_clean "linking $wrapper_name" [list link_design $wrapper_name]
puts "linked $wrapper_name: one $cell from [file tail $liberty], [dict size $buses] ports and buses"
if {[regexp {pin (\S+) of \S+ has no timing group} $view_text -> first]} {
  set more 0
  regexp {The same holds in ([0-9]+) more} $view_text -> more
  puts "pins without a timing group in the view: $first and $more more"
}

# ============================================================================
# Constraints
# ============================================================================
run_clean "reading $sdc_file" [list read_sdc $sdc_file]
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { fail "$sdc_file defines no clock" }
puts "clocks: [join $clocks {, }]"

# Every port must be a clock, held by case analysis or given a delay, and
# every endpoint must be timed
set findings [run_clean "check_setup" [list check_setup -verbose]]
set lines [lsearch -all -inline -not -regexp [split $findings \n] {^\s*$}]
if {[llength $lines]} { fail "check_setup: [join [lrange $lines 0 19] { | }]" }

set paths [run_clean "report_checks" [list report_checks -unconstrained -format end -group_path_count 100000] {} 1]
if {![regexp {Endpoint} $paths]} { fail "report_checks printed no path" }
if {[regexp -line {^.*unconstrained.*$} $paths line]} { fail "unconstrained path: $line" }
set endpoints [regexp -all -line {\((MET|VIOLATED)\)$} $paths]
puts "timed endpoints: $endpoints"

# Worst slack of the block's ports against the budgets, for the record
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no worst slack: setup '$setup', hold '$hold'"
}
puts [format "worst slack at the ports: setup %.1f ps, hold %.1f ps" $setup $hold]
puts "PORT CONSTRAINTS PASS [file tail $sdc_file]: [llength $clocks] clocks, [dict size $buses] ports and buses, against [file tail $liberty]"
