# ============================================================================
# port_slack.tcl  Worst setup and hold slack at each port
# ============================================================================

# Sourced by scripts/abstract_ports.tcl and scripts/flat_ports.tcl once the
# design and its constraints are read. PORT_GROUPS names the port patterns,
# ABSENT_PORTS the ports that the mode holds constant and so has no path.
set port_groups  [env_or PORT_GROUPS {in_* me_* reg_*}]
set absent_ports [env_or ABSENT_PORTS {}]
if {![info exists ::port_slack_netlist]} { set ::port_slack_netlist 0 }

# ============================================================================
# Chip-side driver and load
# ============================================================================
# A drive is CELL:WIRE, the chip's cell and its outside wire in fF. Every
# timed input of the port groups is driven by the cell through the wire,
# and every output sees the cell's input pin and the wire. "budget" keeps
# the constraints' own driver and load.
proc drive_tag {drive} {
  if {$drive eq "budget"} { return budget }
  if {![regexp {^BUFx([0-9]+)[A-Za-z0-9_]*:([0-9.]+)$} $drive -> size wire]} { error "cannot read drive '$drive'" }
  return x${size}_[expr {round($wire)}]
}

proc set_port_drive {drive} {
  if {$drive eq "budget"} return
  lassign [split $drive :] cell wire
  set lib_cell [get_lib_cells -quiet */$cell]
  if {[llength $lib_cell] != 1} { error "drive $drive: no library cell $cell" }
  set input_pin [get_lib_pins -quiet */$cell/A]
  set input_cap [get_property $input_pin capacitance]
  if {![string is double -strict $input_cap]} { error "drive $drive: no capacitance for $cell/A" }
  set inputs {}
  set outputs {}
  foreach pattern $::port_groups {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  if {[llength $inputs]} {
    set_driving_cell -lib_cell $cell -pin Y $inputs
    set_load -wire_load $wire $inputs
  }
  if {[llength $outputs]} {
    set_load -pin_load $input_cap $outputs
    set_load -wire_load $wire $outputs
  }
}

proc is_absent {name} {
  foreach pattern $::absent_ports {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return 1 }
  }
  return 0
}

# An input whose net reaches no pin of any cell
proc unconnected {port} {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { return 1 }
  return [expr {[llength [get_pins -quiet -of_objects $net]] == 0}]
}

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
  if {$paths_file ne ""} {
    set paths_channel [open $paths_file.tmp w]
    puts $paths_channel "Worst path at each port: $title"
    close $paths_channel
  }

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
          # A port that the mode holds constant is absent by design, and an
          # input that reaches no cell is unconnected. A view shows neither
          # apart from an input whose arcs end nowhere (nopath), which the
          # comparison matches with the netlist. Any other port without a
          # path is a miss of this run.
          if {[is_absent $name]} {
            set reason absent
          } elseif {$direction eq "input" && $::port_slack_netlist && [unconnected $port]} {
            set reason unconnected
          } elseif {$direction eq "input" && !$::port_slack_netlist && ![reaches_check $port]} {
            set reason nopath
          } else {
            set reason untimed
          }
          lappend lines [join [list $pattern $name $direction $check $reason - -] \t]
          if {$reason eq "untimed"} { lappend missing "$name ($check)" }
          continue
        }
        if {[is_absent $name]} { error "$name is named absent in this mode but has a $check path" }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { error "$name: no slack for $check" }
        lappend lines [join [list $pattern $name $direction $check [format %.2f $slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        incr count

        if {$paths_file eq ""} continue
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
  if {$paths_file ne ""} { file rename -force $paths_file.tmp $paths_file }
  puts "wrote $output: $count port checks"
  if {[llength $missing]} {
    error "[llength $missing] port checks without a timed path: [join [lrange $missing 0 9] {, }]"
  }
}

# ============================================================================
# Every drive
# ============================================================================
# One listing a drive, named PREFIX.TAG.ports. The full paths are written
# for the first drive only.
proc write_drive_slacks {title checks prefix paths_file} {
  set drives [env_or DRIVES budget]
  foreach drive $drives {
    set_port_drive $drive
    write_port_slacks "$title, drive $drive" $checks $prefix.[drive_tag $drive].ports $paths_file
    set paths_file ""
  }
}
