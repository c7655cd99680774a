#!/usr/bin/env tclsh
# ============================================================================
# handoff_port_sdc.tcl  Port-only constraints of a mode and corner
# ============================================================================

package require json

proc usage {} {
  puts stderr "usage: handoff_port_sdc.tcl --constraints SDC --mode MODE --corner CORNER --run SIGNOFF_RUN --arrivals FILE --out FILE"
  exit 2
}

proc fail {text} {
  puts stderr "handoff_port_sdc.tcl: $text"
  exit 1
}

set options [dict create]
foreach {name value} $argv {
  if {$name ni {--constraints --mode --corner --run --arrivals --out} || $value eq ""} usage
  dict set options $name $value
}
foreach name {--constraints --mode --corner --run --arrivals --out} {
  if {![dict exists $options $name]} usage
}
set constraints [dict get $options --constraints]
set mode        [dict get $options --mode]
set corner      [dict get $options --corner]
set run         [dict get $options --run]
set arrivals    [dict get $options --arrivals]
set output      [dict get $options --out]

set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} { fail "corner must be one of [dict keys $corner_tags], not $corner" }
set tag [dict get $corner_tags $corner]
if {![file exists $constraints]} { fail "constraints $constraints are missing" }

# ============================================================================
# Measured mean clock arrival
# ============================================================================
# The whole sign-off run records the mean arrival of each clock at the
# registers, in ns, for each mode and corner.
set report_file [file join $run report.json]
if {[catch {open $report_file} channel]} { fail "cannot read $report_file: $channel" }
set report [json::json2dict [read $channel]]
close $channel
if {[dict get $report verdict] ne "PASS"} { fail "$run did not pass its sign-off" }

proc mean_arrival {clock} {
  set key clock_arrival_${clock}_${::mode}_${::tag}_ns
  if {![dict exists $::report figures $key]} { fail "$::report_file has no figure $key" }
  set value [dict get $::report figures $key]
  if {![string is double -strict $value] || $value <= 0} { fail "$::report_file gives $key as '$value'" }
  return [format %.1f [expr {$value * 1000.0}]]
}

# ============================================================================
# Early and late arrival at the reference register
# ============================================================================
# The timing view's session of the same mode and corner measures the early
# and late arrival, with the derates, at the register nearest the mean. A
# port's budget counts from that register's late arrival for setup and its
# early one for hold, which one latency at the mean cannot state.
if {[catch {open $arrivals} channel]} { fail "cannot read $arrivals: $channel" }
set reference_arrivals {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    fail "$arrivals: cannot read '$line'"
  }
  lassign $line clock early late pin
  if {$early <= 0 || $late < $early} { fail "$arrivals: $clock arrives early at $early ps and late at $late ps" }
  dict set reference_arrivals $clock [list [format %.1f $early] [format %.1f $late] $pin]
}
close $channel

# ============================================================================
# Reading the constraints
# ============================================================================
# The mode's constraints run in a child interpreter whose SDC commands only
# record what they were given, with the file and line that gave them. Any
# command that is not listed here stops the script, so nothing is dropped
# unseen.
set records {}
set clocks {}
set budget_clocks {}
set sourced {}

set reader [interp create]
$reader eval [list set ::clock_tree_built 1]

# Objects are tagged lists, so that they can be told from plain values
proc object {kind args} { return [list @object $kind {*}$args] }
proc is_object {value} { expr {[string is list $value] && [llength $value] >= 2 && [lindex $value 0] eq "@object"} }

proc record {command frame arguments} {
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    fail "$command was not given by a line of a constraint file"
  }
  lappend ::records [list $command [file normalize [dict get $frame file]] [dict get $frame line] $arguments]
  if {$command eq "create_clock"} {
    set name [dict get [option_values $arguments] -name]
    dict set ::clocks $name period [dict get [option_values $arguments] -period]
  }
  if {$command eq "set_clock_uncertainty"} {
    set values [option_values $arguments]
    foreach side {-setup -hold} {
      if {[dict exists $values $side]} {
        foreach name [lrange [dict get $values objects] 2 end] { dict set ::clocks $name $side [dict get $values value] }
      }
    }
  }
  return ""
}

# Option words of a recorded command, with its last plain value and its
# last object
proc option_values {arguments} {
  set values [dict create]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[is_object $word]} {
      dict set values objects $word
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      set next [lindex $arguments $index+1]
      if {$index + 1 < [llength $arguments] && ![string match -* $next] && ![is_object $next] && $word in {-name -period -clock -lib_cell -pin}} {
        dict set values $word $next
        incr index
      } else {
        dict set values $word 1
      }
    } else {
      dict set values value $word
    }
  }
  return $values
}

foreach command {
  create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
} {
  $reader alias __record_$command record $command
  $reader eval [list proc $command args "__record_$command \[info frame -1\] \$args"]
}

$reader alias get_ports   object ports
$reader alias get_clocks  object clocks
$reader alias all_inputs  object all_inputs
$reader alias all_outputs object all_outputs
$reader alias all_clocks  object all_clocks
# The SRAMs lie inside the block, so the view holds no cell of theirs
$reader alias get_lib_cells apply {args {return ""}}

# The budgets count from the mean arrival at the registers, which a virtual
# clock of the same name with _io stands for
proc budget_clock {clock} {
  if {![dict exists $::clocks $clock]} { fail "at_mean_arrival names $clock before it is created" }
  if {![dict exists $::reference_arrivals $clock]} { fail "$::arrivals has no arrival of $clock" }
  dict set ::budget_clocks $clock [list [mean_arrival $clock] {*}[dict get $::reference_arrivals $clock]]
  return [list -clock [object budget $clock]]
}
$reader alias at_mean_arrival budget_clock

# Only the sign-off's helper is skipped, since at_mean_arrival stands in
# for it. Every other file is read as part of the constraints.
$reader hide source
proc read_constraints {path} {
  if {[file normalize $path] eq "/opt/signoff/sdc.tcl"} { return "" }
  if {![file exists $path]} { fail "constraints source $path, which is missing" }
  lappend ::sourced $path
  $::reader invokehidden source $path
}
$reader alias source read_constraints

if {[catch {read_constraints $constraints} message]} { fail "reading $constraints: $message" }
if {![dict size $clocks]} { fail "$constraints create no clock" }
if {![dict size $budget_clocks]} { fail "$constraints set no port budget on the mean clock arrival" }

# ============================================================================
# Writing
# ============================================================================
proc io_name {clock} { return ${clock}_io }

proc braced {names} {
  if {[llength $names] == 1 && ![regexp {[][ ]} [lindex $names 0]]} { return [lindex $names 0] }
  return "{$names}"
}

# An exception between clocks also covers the budget clock that stands for
# the neighbours' registers on the same clock
proc render_object {word exception} {
  set kind  [lindex $word 1]
  set names [lrange $word 2 end]
  if {[llength $names] == 1} { set names [lindex $names 0] }
  switch -- $kind {
    ports       { return "\[get_ports [braced $names]\]" }
    clocks      {
      if {$exception} {
        set names [concat {*}[lmap name $names { expr {[dict exists $::budget_clocks $name] ? [list $name [io_name $name]] : $name} }]]
      }
      return "\[get_clocks [braced $names]\]"
    }
    budget      { return [io_name $names] }
    all_inputs  { return {[all_inputs]} }
    all_outputs { return {[all_outputs]} }
    all_clocks  { return "\[get_clocks [braced [dict keys $::clocks]]\]" }
  }
  fail "no way to write an object of kind $kind"
}

proc render {command arguments} {
  set exception [expr {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}}]
  set words [list $command]
  foreach word $arguments {
    if {[is_object $word]} {
      lappend words [render_object $word $exception]
    } elseif {[regexp {[][ $;"{}]} $word]} {
      lappend words "{$word}"
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

# Lines of every file read, by normalized path
set file_lines {}
foreach path $sourced {
  set channel [open $path]
  dict set file_lines [file normalize $path] [split [read $channel] \n]
  close $channel
}

# A ruled title: a line of '=' between two comment lines of '='
proc ruled_title {lines index} {
  set rule {^# =+$}
  if {$index < 3} { return "" }
  if {![regexp $rule [lindex $lines $index]] || ![regexp $rule [lindex $lines $index-2]]} { return "" }
  return [string trim [string range [lindex $lines $index-1] 1 end]]
}

# The section of a line: the ruled title above it, past the file's banner
proc section_of {path line} {
  set lines [dict get $::file_lines $path]
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set title [ruled_title $lines $index]
    if {$title ne ""} { return [list $path $index $title] }
  }
  return ""
}

# The comment blocks that belong to a command: those above it in its
# section, back to the previous recorded command. A block above plain Tcl
# (a variable that holds a bound, say) gives the reason for what follows.
proc comments_of {path line recorded_lines} {
  set lines [dict get $::file_lines $path]
  set blocks {}
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[regexp {^# =+$} $text] || [expr {$index + 1}] in $recorded_lines} break
    if {[string match #* $text]} {
      set last $index
      while {$index > 0 && [string match #* [string trim [lindex $lines $index-1]]] && ![regexp {^# =+$} [string trim [lindex $lines $index-1]]]} {
        incr index -1
      }
      set blocks [linsert $blocks 0 [list $path $index [lrange $lines $index $last]]]
    }
    incr index -1
  }
  return $blocks
}

# A later delay on the same ports, clock and side replaces an earlier one,
# as in any SDC. It is written in the earlier one's place, under that
# one's comments and then its own.
set kept {}
foreach record $records {
  lassign $record command path line arguments
  set key ""
  if {$command in {set_input_delay set_output_delay} && "-add_delay" ni $arguments} {
    set key [list $command {*}[lsearch -all -inline -not -regexp $arguments {^[0-9.]+$}]]
  }
  set slot [lsearch -exact -index 0 $kept $key]
  if {$key ne "" && $slot >= 0} {
    lset kept $slot 2 $record
  } else {
    lappend kept [list $key $record $record]
  }
}

set recorded_lines {}
foreach record $records {
  lassign $record command path line
  dict lappend recorded_lines $path $line
}

set text {}
proc emit {args} { foreach line $args { lappend ::text $line } }
proc emit_gap {} { if {[lindex $::text end] ne ""} { emit "" } }

# Each scan output is the AND of scan_en and its chain's last register, so
# a mode that holds scan_en at 0 holds the scan outputs at 0 too. The timing
# view of such a mode has no arc into them, and the case analysis tells the
# chip why.
set scan_enable_port  scan_en
set scan_output_ports {scan_out[*]}

set rule "# [string repeat = 76]"
set design [lindex [split [file tail $output] .] 0]
emit $rule "# [file tail $output]  Port constraints of $design, mode $mode, $tag" $rule
emit "" \
  "# Generated by scripts/handoff_port_sdc.tcl from [join $sourced {, }]" \
  "# and the clock arrivals of the timing view's session of this mode and" \
  "# corner, on the layout that the whole sign-off run [file tail $run] judged." \
  "# Not edited by hand. Units are ps and fF." \
  "" \
  "# The constraints name ports and clocks only, for timing the block from its" \
  "# abstract and the timing view of the same mode and corner. The port budgets" \
  "# count from the mean clock arrival at the block's registers, which the" \
  "# neighbours' registers are assumed to share. A virtual clock stands for" \
  "# those registers on each clock. Its source latency is the early and late" \
  "# arrival at the register nearest the mean, as the block's own timing" \
  "# takes it. The derates of the block's constraints are set as well: the" \
  "# writer of the timing view leaves them out of its delay arcs, and a" \
  "# timing check arc takes no derate."

set last_section ""
set written_comments {}
set budget_written 0
foreach entry $kept {
  lassign $entry key slot record
  lassign $slot command slot_path slot_line
  lassign $record command path line arguments
  set section [section_of $slot_path $slot_line]

  if {!$budget_written && [lsearch -glob $arguments "@object budget *"] >= 0} {
    emit "" $rule "# Port budget clocks" $rule ""
    emit "# The early and late arrival, with the derates, at the register nearest the"
    emit "# mean arrival in mode $mode at $tag. The virtual clocks keep the period and"
    emit "# uncertainty of their clock."
    emit ""
    dict for {clock latency} $budget_clocks {
      lassign $latency mean early late pin
      set name [io_name $clock]
      emit_gap
      emit "# Mean arrival $mean ps (sign-off run), reference register $pin"
      emit "create_clock -name $name -period [dict get $clocks $clock period]"
      emit "set_clock_latency -source -early $early \[get_clocks $name\]"
      emit "set_clock_latency -source -late $late \[get_clocks $name\]"
      foreach side {-setup -hold} {
        if {[dict exists $clocks $clock $side]} {
          emit "set_clock_uncertainty $side [dict get $clocks $clock $side] \[get_clocks $name\]"
        }
      }
    }
    set budget_written 1
    set last_section budget
  }

  if {$section ne "" && $section ne $last_section} {
    emit "" $rule "# [lindex $section 2]" $rule ""
    set last_section $section
  }
  set blocks [comments_of $slot_path $slot_line [dict get $recorded_lines $slot_path]]
  if {$record ne $slot} { lappend blocks {*}[comments_of $path $line [dict get $recorded_lines $path]] }
  foreach block $blocks {
    if {[lrange $block 0 1] in $written_comments} continue
    emit_gap
    emit {*}[lmap comment [lindex $block 2] { string trimright $comment }]
    lappend written_comments [lrange $block 0 1]
  }
  emit [render $command $arguments]

  if {$command eq "set_case_analysis" && $arguments eq [list 0 [object ports $scan_enable_port]]} {
    emit "" \
      "# Each scan output is the AND of $scan_enable_port and its chain's last register, so it" \
      "# is held at 0 as well. The timing view of this mode has no arc into it."
    emit [render set_case_analysis [list 0 [object ports $scan_output_ports]]]
  }
}

file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel [join $text \n]
close $channel
file rename -force $output.tmp $output
puts "wrote $output: [llength $kept] commands, [join [lmap {clock latency} $budget_clocks { string cat "[io_name $clock] at [lindex $latency 1] to [lindex $latency 2] ps" }] {, }]"
