# ============================================================================
# setup.tcl  Paths, libraries and stage databases for every step
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ----------------------------------------------------------------------------
# Level and files
# ----------------------------------------------------------------------------
set level        [required_env LEVEL]
set platform_dir [file join [required_env FLOW_HOME] platforms asap7]
set build_dir    [env_or BUILD_DIR [file join $root_dir build pnr $level]]
set netlist      [env_or NETLIST   [file join $root_dir build synth $level netlist.v]]
set sdc_func     [env_or SDC_FUNC  [file join $root_dir constraints $level.func.sdc]]
set sdc_shift    [env_or SDC_SHIFT [file join $root_dir constraints $level.shift.sdc]]
set strict       [env_or STRICT 0]

if {![file exists [file join $flow_dir $level.cfg.tcl]]} {
  error "no settings for level $level in $flow_dir"
}
file mkdir $build_dir [file join $build_dir reports]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set tech_lef     [file join $platform_dir lef asap7_tech_1x_201209.lef]
set lib_dir      [file join $platform_dir lib NLDM]
set site_name    asap7sc7p5t
set cell_suffix  {R L SL}
set macro_lefs   [list [file join $platform_dir lef fakeram_256x128.lef]]
set macro_libs   [list [file join $lib_dir fakeram_256x128.lib]]
set rc_script    [file join $platform_dir setRC.tcl]

set views_dir    [env_or VIEWS_DIR [file join $root_dir build pnr views]]

# Placement is timed at the slow corner (SS, 0.63 V, 100 C). The fast (FF)
# and typical (TT) corners serve the timing views and hold.
set corner       [env_or CORNER slow]
set corner_tags  {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} { error "CORNER must be one of [dict keys $corner_tags], not $corner" }

proc corner_libraries {} {
  set tag [dict get $::corner_tags $::corner]
  set files {}
  # The kit ships a later SIMPLE library for FF RVT beside the one that the
  # platform lists, so each group is pinned to the platform's release
  foreach flavor $::cell_suffix {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set found [glob -nocomplain [file join $::lib_dir asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${release}.lib*]]
      if {[llength $found] != 1} { error "expected one $tag library for $group $flavor, found [llength $found]" }
      lappend files [lindex $found 0]
    }
  }
  # Macro views go last: the first library read sets the time unit (ps).
  # A view named with @CORNER@ has one file a corner, and the corner being
  # read picks it.
  set views {}
  foreach lib $::macro_libs {
    set lib [string map [list @CORNER@ $::corner] $lib]
    if {![file exists $lib]} { error "macro view $lib is missing" }
    lappend views $lib
  }
  return [concat $files $views]
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach flavor $::cell_suffix {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $::macro_lefs { read_lef $lef }
}

proc read_timing_libraries {} {
  foreach lib [corner_libraries] { read_liberty $lib }
}

# A level is a partition, with its supply pins on M6, unless its settings
# make it the top. Setup repair keeps no extra margin for flat timing unless
# the settings give one.
set level_kind        partition
set supply_pin_layer  M6
set flat_setup_margin 0
# The level's top module. A grade of a level implements the same module under
# a level name of its own, and its settings name the module.
set module            $level
source [file join $flow_dir $level.cfg.tcl]

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
# The kit's thin and fractional drives crowd the pins, so they stay barred.
# Threshold flavors that synthesis did not use are barred too, so that repairs
# keep the netlist's threshold mix.
proc bar_cells {} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      dict set used $flavor 1
    }
  }
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
  foreach flavor $::cell_suffix {
    if {![dict exists $used $flavor]} { lappend patterns *_ASAP7_75t_$flavor }
  }
  set_dont_use [get_lib_cells $patterns]
  puts "barred from repair: $patterns"
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc stage_file {name extension} {
  return [file join $::build_dir $name.$extension]
}

proc load_stage {name} {
  set path [stage_file $name odb]
  if {![file exists $path]} { error "stage database $path is missing: run the step that writes it" }
  read_db $path
  read_timing_libraries
}

proc save_stage {name} {
  write_db      [stage_file $name odb]
  write_def     [stage_file $name def]
  write_verilog [stage_file $name v]
  puts "saved [stage_file $name odb], .def and .v"
}

# Scan twin of a flip-flop master, or "" for a cell that has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Floorplan procedures
# ----------------------------------------------------------------------------
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Taps in a row of the given width: one at each end and none further apart
# than the tap pitch
proc taps_in_row {width} {
  return [expr {int(ceil($width / $::tap_pitch)) + 1}]
}

# Routing tracks from M1 up to the level's top layer. Each track set starts
# half a wire width from the die origin, so wires of the least width sit on
# the layer's pitch grid.
proc make_layer_tracks {top_layer} {
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  foreach {layer pitch offset} {
    M1 0.036 0.009
    M3 0.036 0.009
    M4 0.048 0.012
    M5 0.048 0.012
    M6 0.064 0.016
    M7 0.064 0.016
  } {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} continue
    make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
  }

  # M2 runs along the cells' pins: the first track lies 0.045 above a rail,
  # the others follow at 0.036, and one runs on the rail itself.
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.270 -y_offset $offset
  }
}

# Nearest track coordinate on M4 or M5, which share pitch and offset
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Ports named by a row of a pin plan, in order: a scalar, every bit of a bus
# from bit 0 up, or a bus range
proc ports_of {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $spec -> bus low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} { error "pin plan: no port $bus\[$bit\]" }
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  if {[$block findBTerm $spec] ne "NULL"} { return [list $spec] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[regsub -all {\W} $spec {\\&}]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "pin plan: no port matches $spec" }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}
