# ============================================================================
# handoff_views.tcl  Hand-off timing view, abstract and constraints
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]

# HANDOFF_VIEW picks what the session writes: "liberty" (the timing view of
# one mode and corner), "lef" (the abstract) or "sdc" (the constraints of
# one mode, as read on the routed layout).
set view      [required_env HANDOFF_VIEW]
set output    [required_env HANDOFF_FILE]
if {$view ni {liberty lef sdc}} { error "HANDOFF_VIEW must be liberty, lef or sdc, not $view" }

# A stage file by its level folder and name, which do not depend on where
# the layout lies
proc stage_name {name extension} {
  return [file join [file tail $::build_dir] $name.$extension]
}

proc read_checked_sdc {path} {
  if {![file exists $path]} { error "constraints $path are missing" }
  tee -variable text [list read_sdc $path]
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|does nothing|matches nothing|no objects} $line]} {
      error "constraints $path: $line"
    }
  }
  if {[llength [all_clocks]] == 0} { error "constraints $path define no clock" }
}

# Header naming the source, put ahead of a file that a writer made
proc prepend_header {path lines} {
  set source [open $path]
  set text [read $source]
  close $source
  set target [open $path w]
  puts $target [join $lines \n]
  puts -nonewline $target $text
  close $target
}

# ============================================================================
# Timing view
# ============================================================================
# One mode and one corner a session, as flow/views.tcl writes the
# partitions' views: with two corners loaded, the fast view takes the slow
# clock-to-output. Each mode gets its own view, so that neither carries an
# arc that the other mode's case analysis removes.
if {$view eq "liberty"} {
  set mode [required_env MODE]
  if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
  set mode_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

  # The routed top over the partitions' routed netlists and parasitics, so
  # that no arc of the partitions' own views is folded into the top's
  set top_netlist [file join $build_dir final.v]
  set top_spef    [stage_file final spef]
  set inputs [list $module $top_netlist $top_spef]
  foreach partition $partitions {
    lappend inputs $partition [file join $views_dir $partition.v] [file join $views_dir $partition.spef]
  }
  foreach {name netlist_file spef_file} $inputs {
    foreach file [list $netlist_file $spef_file] {
      if {![file exists $file] || [file size $file] == 0} { error "$name: $file is missing or empty" }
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

  # The port driver would be counted into every arc of the view. The
  # partitions' constraints leave it out under ::without_port_drivers, but
  # the top's set it on every input, so set_driving_cell does nothing while
  # the constraints are read.
  set ::without_port_drivers 1
  set ::clock_tree_built 1
  set drivers_left_out {}
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} { lappend ::drivers_left_out $args }
  set status [catch {read_checked_sdc $mode_sdc} message]
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  if {$status} { error $message }
  puts "left out [llength $drivers_left_out] set_driving_cell commands of $mode_sdc"

  # In func, scan_en is held at 0, which the partitions' netlists carry to
  # every scan output, so the view keeps no arc into them
  read_spef $top_spef
  set partition_spef [dict create]
  foreach {name netlist_file spef_file} [lrange $inputs 3 end] { dict set partition_spef $name $spef_file }
  dict for {instance partition} $instances {
    read_spef -path $instance [dict get $partition_spef $partition]
  }
  puts "read the top and [dict size $instances] partition instances from their routed netlists and parasitics"

  set design $module
  set tag    [dict get $corner_tags $corner]
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $output
  prepend_header $output [list \
    "/* $design timing view, mode $mode, $tag corner ($corner)" \
    "   Routed layout: propagated clock tree, the router's extracted parasitics," \
    "   no port driver, the mode's case analysis. Written from" \
    "   [stage_name final v], [stage_name final spef], the partitions' routed" \
    "   netlists and parasitics and [file tail $mode_sdc] by flow/handoff_views.tcl. */"]

  # Arcs into the scan outputs, read back from the written view: none in
  # func, where they are held at 0, and at least one into each in shift
  set scan_output_port scan_out
  set source [open $output]
  set text [read $source]
  close $source
  set counts {}
  set pin_pattern [format {\n    pin\("(%s\[[0-9]+\])"\) \{} $scan_output_port]
  foreach {whole name} [regexp -all -inline $pin_pattern $text] {
    set start [string first $whole $text]
    set end [string first "\n    \}" $text $start]
    if {$end < 0} { error "$output: pin $name has no end" }
    dict set counts $name [regexp -all {related_pin :} [string range $text $start $end]]
  }
  if {![dict size $counts]} { error "$output has no pin $scan_output_port" }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {name count} $counts {
    if {$mode eq "func" && $count > 0} { error "$output keeps $count arcs into $name in mode func" }
    if {$mode eq "shift" && $count == 0} { error "$output has no arc into $name in mode shift" }
  }
  puts "arcs into the scan outputs: $total timing groups over [dict size $counts] pins"
  puts "wrote $output"

  # Early and late arrival at each budget clock's reference register, the
  # one that the hand-off's constraints of the mode name, for the port
  # constraints of this mode and corner. The port drivers are set again,
  # as the block's own timing has them.
  set arrivals_file [env_or HANDOFF_ARRIVALS ""]
  if {$arrivals_file ne ""} {
    set reference_sdc [required_env HANDOFF_REFERENCE_SDC]
    if {![file exists $reference_sdc]} { error "constraints $reference_sdc are missing" }
    set channel [open $reference_sdc]
    set reference_text [read $channel]
    close $channel
    set references {}
    foreach {whole clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $reference_text] {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "$reference_sdc names two reference registers of $clock: [dict get $references $clock] and $pin"
      }
      dict set references $clock $pin
    }
    if {![dict size $references]} { error "$reference_sdc names no reference register" }
    foreach driver $drivers_left_out { set_driving_cell {*}$driver }
    set lines [list "# clock early_ps late_ps register, $design mode $mode, $tag, derated"]
    foreach clock [lsort [dict keys $references]] {
      set pin [get_pins [dict get $references $clock]]
      tee -variable report [list report_arrival -digits 3 $pin]
      set pattern [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock]
      if {![regexp $pattern $report -> early late]} { error "no rising arrival of $clock at [get_full_name $pin]: $report" }
      lappend lines [list $clock $early $late [get_full_name $pin]]
      puts "arrival of $clock at [get_full_name $pin]: early $early ps, late $late ps"
    }
    file mkdir [file dirname $arrivals_file]
    set channel [open $arrivals_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "wrote $arrivals_file"
  }
}

# ============================================================================
# Abstract
# ============================================================================
# Neither the mode nor the corner changes it, so a session of its own on
# the routed database writes it. Every signal layer must be closed to the
# chip's wires, and the supply pins must stand on the level's supply layer.
if {$view eq "lef"} {
  load_stage final
  write_abstract_lef -bloat_occupied_layers $output

  set lef [open $output]
  set lef_text [read $lef]
  close $lef
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstructions]} { error "$output has no obstructions" }
  set tech [[ord::get_db] getTech]
  set top_level_number [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level_number} continue
    if {![regexp "LAYER [$layer getName] ;\n +RECT +0 0 " $obstructions]} {
      error "$output leaves [$layer getName] open"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\n(.*?)END $supply\n" $lef_text -> pin_text]} { error "$output has no $supply pin" }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin_text]]
    if {$layers ne [list "LAYER $supply_pin_layer"]} {
      error "$supply pins of $output are on $layers, not $supply_pin_layer"
    }
  }
  puts "wrote $output"
}

# ============================================================================
# Constraints
# ============================================================================
# The mode's constraints as the routed layout reads them, with the port
# budgets' reference pins resolved, so that the chip needs no helper of the
# layout's to read them. Both corners are loaded, as at the finish step, with
# the sign-off's parasitics that the hand-off carries, so the reference pin
# is the register nearest the mean arrival at both.
if {$view eq "sdc"} {
  set mode [required_env MODE]
  if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
  set mode_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

  load_corner_stage final
  foreach scene $repair_corners {
    set spef [required_env HANDOFF_SPEF_[string toupper $scene]]
    if {![file exists $spef]} { error "parasitics $spef are missing" }
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  read_checked_sdc $mode_sdc

  set design [[ord::get_db_block] getName]
  write_sdc -no_timestamp $output

  # The writer names the slow corner's library in every set_driving_cell,
  # and a session with another corner's libraries has no library of that
  # name, so the name is dropped.
  set source [open $output]
  set text [read $source]
  close $source
  set dropped [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  set target [open $output w]
  puts -nonewline $target $text
  close $target
  puts "dropped the library name from $dropped set_driving_cell commands"

  prepend_header $output [list \
    "# $design constraints, mode $mode" \
    "# Written by flow/handoff_views.tcl from [file tail $mode_sdc] on the routed" \
    "# layout, clocks propagated. The reasons for the exceptions are given in" \
    "# [file tail $mode_sdc]."]
  puts "wrote $output"
}
