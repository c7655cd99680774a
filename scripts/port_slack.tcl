# ============================================================================
# port_slack.tcl  Worst setup and hold slack at each port
# ============================================================================

# Sourced by scripts/abstract_ports.tcl and scripts/flat_ports.tcl once the
# design and its constraints are read. PORT_GROUPS names the port patterns.
set port_groups [env_or PORT_GROUPS {in_* me_* reg_*}]

# Bus bits in bit order after the bus's name
proc port_order {a b} {
  set key_a [list $a 0]
  set key_b [list $b 0]
  regexp {^(.+)\[([0-9]+)\]$} $a -> base bit; if {[info exists bit]} { set key_a [list $base $bit]; unset bit }
  regexp {^(.+)\[([0-9]+)\]$} $b -> base bit; if {[info exists bit]} { set key_b [list $base $bit]; unset bit }
  set order [string compare [lindex $key_a 0] [lindex $key_b 0]]
  if {$order != 0} { return $order }
  return [expr {[lindex $key_a 1] - [lindex $key_b 1]}]
}

# The worst path from an input port or to an output port, or ""
proc worst_port_path {port direction type} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $type -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [lindex $paths 0]
}

# Whether an input port's fanout ends at a pin with a setup, hold,
# recovery or removal arc
proc reaches_check {port} {
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return 1 }
    tee -variable text -quiet [list report_edges -to $pin]
    if {[regexp -line {^\S+ -> \S+ .*(setup|hold|recovery|removal)\s*$} $text]} { return 1 }
  }
  return 0
}

# One line a port and check: group, port, direction, check, slack in ps,
# startpoint and endpoint, tab-separated. Each path is written in full to
# the paths file, with its clock network expanded. A port with no timed
# path is written as unloaded or untimed, and an untimed one makes the run
# fail after the listing.
proc write_port_slacks {title checks output paths_file} {
  set start [clock seconds]
  set lines [list "# $title" "# checks: $checks, slack in ps" [join {group port direction check slack_ps startpoint endpoint} \t]]
  set paths_channel [open $paths_file.tmp w]
  puts $paths_channel "Worst path at each port: $title"
  close $paths_channel

  set missing {}
  set count 0
  foreach pattern $::port_groups {
    set ports [lsort -command port_order [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {![llength $ports]} { error "no port matches $pattern" }
    foreach name $ports {
      set port [get_ports $name]
      set direction [get_property $port direction]
      if {$direction ni {input output}} { error "port $name has direction $direction" }
      foreach check $checks {
        set type [dict get {setup max hold min} $check]
        set path [worst_port_path $port $direction $type]
        if {$path eq ""} {
          # An input that reaches no timing check is left unloaded by the
          # design and listed as such. Any other port without a path is a
          # miss of this run.
          set reason untimed
          if {$direction eq "input" && ![reaches_check $port]} { set reason unloaded }
          lappend lines [join [list $pattern $name $direction $check $reason - -] \t]
          if {$reason eq "untimed"} { lappend missing "$name ($check)" }
          continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { error "$name: no slack for $check" }
        lappend lines [join [list $pattern $name $direction $check [format %.2f $slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        incr count

        set paths_channel [open $paths_file.tmp a]
        puts $paths_channel "\n[string repeat = 78]\n$name $check [format %.2f $slack]\n[string repeat = 78]"
        close $paths_channel
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        report_checks $side $port -path_delay $type -format full_clock_expanded \
          -fields {input_pin cap slew fanout} -digits 2 >> $paths_file.tmp
      }
    }
  }
  lappend lines "# end: $count port checks in [expr {[clock seconds] - $start}] s"

  set channel [open $output.tmp w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $output.tmp $output
  file rename -force $paths_file.tmp $paths_file
  puts "wrote $output: $count port checks"
  if {[llength $missing]} {
    error "[llength $missing] port checks without a timed path: [join [lrange $missing 0 9] {, }]"
  }
}
