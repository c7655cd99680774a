# ============================================================================
# eco_revc_edit.tcl  Rev C counter patch on rev B's routed top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir corners.tcl]
if {$level_kind ne "top"} { error "rev C is an ECO of the top, not of $level" }

set reports [file join $build_dir reports]

# ============================================================================
# Rev B's routed database
# ============================================================================
# Untouched nets keep rev B's extracted parasitics
set start_db   [required_env ECO_START]
set start_spef "[file rootname $start_db].spef"
set patch_file [required_env ECO_PATCH]
foreach file [list $start_db $start_spef $patch_file] {
  if {![file exists $file]} { error "$file is missing" }
}

read_db $start_db
define_corners {*}$repair_corners
foreach scene $repair_corners {
  set corner $scene
  foreach lib [corner_libraries] { read_liberty -corner $scene $lib }
}
set corner [lindex $repair_corners 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
bar_cells
set_routing_layers -signal $routing_layers
foreach scene $repair_corners { read_spef -corner $scene $start_spef }
read_func_constraints 1

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Frozen clock tree
# ============================================================================
# Rev B's database keeps the mark on every clock cell and net. It is set
# again here, so that no repair of this step sizes, moves or buffers them.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    dict set clock_cells [$inst getName] 1
  }
}
puts "clock network held: [dict size $clock_cells] cells"

# ============================================================================
# Placement before the edits
# ============================================================================
remove_fillers

proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}

global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================
# The patch file names new cells and nets, their connections, and the
# register and clock-gate pins that are driven anew. A reference to a net of
# the database names the instance pin or port that drives it. Instance names
# come as the netlist writes them, without the escapes of the database.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  return $iterm
}

proc reference_net {words} {
  switch -- [lindex $words 0] {
    new {
      set net [[ord::get_db_block] findNet [lindex $words 1]]
    }
    pin {
      set net [[find_iterm [find_inst [lindex $words 1]] [lindex $words 2]] getNet]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} { error "patch: no port [lindex $words 1]" }
      set net [$bterm getNet]
    }
    default { error "patch: unknown reference $words" }
  }
  if {$net eq "NULL"} { error "patch: reference $words names no net" }
  return $net
}

# Nets that gain or lose a pin lose their wires later
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

set patch [open $patch_file r]
set lines [split [read $patch] \n]
close $patch

set new_cells {}
set drives {}
set expected_removed ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} continue
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "patch: no master $master_name" }
      if {[$block findInst $name] ne "NULL"} { error "patch: instance $name exists already" }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} { error "patch: net $name exists already" }
      odb::dbNet_create $block $name
    }
    connect {
      set iterm [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]]
      set net [reference_net [lrange $words 3 end]]
      $iterm connect $net
      touch $net
    }
    drive {
      lappend drives [lrange $words 1 end]
    }
    removes {
      set expected_removed [lindex $words 1]
    }
    default { error "patch: unreadable line: $line" }
  }
}

# The endpoints are registers and clock gates, which the clock tree holds;
# their mark is lifted only while the pin is moved to its new net.
set old_nets {}
foreach drive $drives {
  set inst  [find_inst [lindex $drive 0]]
  set iterm [find_iterm $inst [lindex $drive 1]]
  set net   [reference_net [lrange $drive 2 end]]
  set old_net [$iterm getNet]
  if {$old_net eq $net} continue
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  touch $old_net
  dict set old_nets [$old_net getName] $old_net
}
puts "patch: [llength $new_cells] cells added, [llength $drives] endpoints driven anew"

# ============================================================================
# Dead gates
# ============================================================================
# A logic gate none of whose outputs has a load any more is removed, and so
# on up its cone. Ties, taps, fill, clock cells and held cells stay.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(TIE|TAP|FILL|DECAP|ICG|SDF|DFF|DHL|DLL)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
  }
  return 1
}

# The queue holds names, since a net that two removed gates read may be
# destroyed before its second turn
set removed {}
set queue [dict keys $old_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $input }
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal]} continue
    set output [$iterm getNet]
    if {$output ne "NULL"} {
      dict unset touched [$output getName]
      $iterm disconnect
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}
puts "dead gates removed: [llength $removed]"
if {$expected_removed ne "" && [llength $removed] != $expected_removed} {
  error "the sweep removed [llength $removed] gates, the patch expects $expected_removed"
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean place of the cells it connects to, the
# drivers of its inputs and the loads of its outputs. New cells that connect
# only to new cells take their places in later passes.
set placed_new {}
for {set pass 0} {$pass < 10 && [dict size $placed_new] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed_new [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        set name [$neighbour getName]
        if {![dict exists $before $name] && ![dict exists $placed_new $name]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}
if {[dict size $placed_new] < [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed_new]}] new cells connect to no placed cell"
}

# Cells that kept their place and size are locked while the new ones are
# legalized, so that only those move
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [placement_of $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# ============================================================================
# Timing of the patched endpoints
# ============================================================================
# Untouched nets keep rev B's extracted parasitics, and the nets that gained
# or lost a pin are estimated from the placement
set endpoint_pins {}
foreach drive $drives {
  set inst [find_inst [lindex $drive 0]]
  lappend endpoint_pins [get_pins "[$inst getName]/[lindex $drive 1]"]
}

proc endpoint_slack {scene type} {
  set path [lindex [find_timing_paths -to $::endpoint_pins -path_delay $type -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} { error "the patched endpoints have no $type path in scene $scene" }
  return [get_property $path slack]
}

proc endpoint_lines {} {
  set lines [list [format "%-8s %14s %14s" corner "setup (ps)" "hold (ps)"]]
  foreach scene $::repair_corners {
    lappend lines [format "%-8s %14.1f %14.1f" $scene [endpoint_slack $scene max] [endpoint_slack $scene min]]
  }
  return $lines
}

set placed_lines [endpoint_lines]
puts [join $placed_lines \n]

# ============================================================================
# Setup repair of the patch
# ============================================================================
# The overflow of DROP_COUNT hangs on the end of rev B's ripple carry, and
# its new gates drive all 32 bits. Only the patch's own cells and the nets
# they drive may change here: every other cell and net is held while the
# repair runs, so that no other endpoint is touched.
set setup_margin 25
set patch_cells {}
foreach inst $new_cells { dict set patch_cells [$inst getName] 1 }
set held_insts {}
set held_nets {}
if {[endpoint_slack slow max] < $setup_margin} {
  foreach inst [$block getInsts] {
    if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver ne "" && [dict exists $patch_cells $driver]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again
  foreach inst $held_insts { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  legalize_new
}
set repaired_lines [endpoint_lines]
puts [join $repaired_lines \n]

# ============================================================================
# Routes of the changed nets
# ============================================================================
# Every signal net of a new, resized or moved cell, and each net that gained
# or lost a pin, loses its wires and is routed again as the incremental
# session ends
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
  if {[dict exists $before $name]} { incr changed } else { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    touch $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ============================================================================
# Edit summary
# ============================================================================
set lines {}
lappend lines "Worst slack at the patched endpoints after placement of the patch (ps)"
lappend lines {*}$placed_lines
lappend lines ""
lappend lines "Worst slack at the patched endpoints after setup repair of the patch (ps)"
lappend lines {*}$repaired_lines
lappend lines ""
lappend lines [format "%-34s %s" "cells of the patch" [llength $new_cells]]
lappend lines [format "%-34s %s" "cells added in all" $added]
lappend lines [format "%-34s %s" "dead gates removed" [llength $removed]]
lappend lines [format "%-34s %s" "rev B cells moved or resized" $changed]
lappend lines [format "%-34s %s" "endpoints driven anew" [llength $drives]]
lappend lines [format "%-34s %s" "nets whose wires were removed" [dict size $touched]]
write_lines [file join $reports eco_edit.rpt] $lines

save_stage 6_grt
