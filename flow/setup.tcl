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

# Slow corner only: placement is timed at SS, 0.63 V, 100 C
proc slow_libraries {} {
  set files {}
  foreach flavor $::cell_suffix {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [glob -nocomplain [file join $::lib_dir asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]]
      if {[llength $found] != 1} { error "expected one SS library for $group $flavor, found [llength $found]" }
      lappend files [lindex $found 0]
    }
  }
  # Macro views go last: the first library read sets the time unit (ps)
  return [concat $files $::macro_libs]
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach flavor $::cell_suffix {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $::macro_lefs { read_lef $lef }
}

proc read_timing_libraries {} {
  foreach lib [slow_libraries] { read_liberty $lib }
}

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
  write_db  [stage_file $name odb]
  write_def [stage_file $name def]
  puts "saved [stage_file $name odb] and .def"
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
