# ============================================================================
# views.tcl  Abstract, timing view and parasitics of a level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# VIEW_STAGE picks the database: "placed" (ideal clocks, placement
# parasitics) or "final" (routed, with the clock tree and the extracted
# parasitics of flow/finish.tcl). One corner per session: with two corners
# loaded, the fast view takes the slow corner's clock-to-output.
set view_stage [required_env VIEW_STAGE]
if {$view_stage ni {placed final}} { error "VIEW_STAGE must be placed or final, not $view_stage" }
set routed [expr {$view_stage eq "final"}]
load_stage $view_stage
source $rc_script
set routed_spef [stage_file final spef]
if {$routed && ![file exists $routed_spef]} { error "$routed_spef is missing: run the finish step" }

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $views_dir

# ============================================================================
# Netlist and parasitics for flat timing
# ============================================================================
# They do not depend on the corner, so the slow session writes them. The
# parasitics are estimated before the constraints are read, so that clock
# nets and nets held by case analysis get theirs too.
if {$corner eq "slow"} {
  write_verilog [file join $views_dir $module.v]
  if {$routed} {
    file copy -force $routed_spef [file join $views_dir $module.spef]
  } else {
    estimate_parasitics -placement -spef_file [file join $views_dir $module.spef]
  }
  puts "wrote [file join $views_dir $module.v] and $module.spef from the $view_stage database"
}

# ============================================================================
# Constraints
# ============================================================================
# The port driver would be counted into every arc of the view, so the SDC is
# read without it. Any object that it names must exist.
set ::without_port_drivers 1
set ::clock_tree_built $routed
tee -variable sdc_text [list read_sdc $sdc_func]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects} $line]} {
    error "constraints $sdc_func: $line"
  }
}
if {[llength [all_clocks]] == 0} { error "constraints $sdc_func define no clock" }

# The functional constraints hold scan_en at 0, which would leave the view
# with no arc to the scan outputs. The top times those ports in both modes,
# so the view keeps the arcs through the scan output gates.
unset_case_analysis [get_ports $scan_enable_port]

if {$routed} {
  read_spef $routed_spef
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Timing view
# ============================================================================
# Only the partitions are used as blocks. The top gets its netlist and
# parasitics for flat timing.
set partition [expr {$level_kind eq "partition"}]
set tag       [dict get $corner_tags $corner]

if {$partition} {
  set lib_file [file join $views_dir $module.$corner.lib]
  write_timing_model -library_name ${level}_$corner -cell_name $module $lib_file.tmp

  # Header naming where the view comes from
  set source [open $lib_file.tmp]
  set text [read $source]
  close $source
  set target [open $lib_file w]
  puts $target "/* $level timing view, $tag corner ($corner)"
  if {$routed} {
    puts $target "   Routed layout: propagated clock tree, extracted parasitics, no port"
    puts $target "   driver. Written from [file tail [stage_file final odb]] and [file tail $routed_spef]"
  } else {
    puts $target "   Estimate from global placement: ideal clocks, placement parasitics,"
    puts $target "   no clock tree, no port driver. Written from [file tail [stage_file placed odb]]"
  }
  puts $target "   by flow/views.tcl. */"
  puts -nonewline $target $text
  close $target
  file delete $lib_file.tmp
  puts "wrote $lib_file"
}

# ============================================================================
# Abstract
# ============================================================================
# The corner does not change it, so the slow session writes it. Every signal
# layer of the partition must be closed to the top's wires, and the supply
# pins must stand on the partition's top layer.
if {$corner eq "slow" && $partition} {
  set lef_file [file join $views_dir $module.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  set lef [open $lef_file]
  set lef_text [read $lef]
  close $lef
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstructions]} { error "$lef_file has no obstructions" }
  set top_level_number [[[$db getTech] findLayer $top_layer] getRoutingLevel]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level_number} continue
    if {![regexp "LAYER [$layer getName] ;\n +RECT +0 0 " $obstructions]} {
      error "$lef_file leaves [$layer getName] open"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\n(.*?)END $supply\n" $lef_text -> pin_text]} { error "$lef_file has no $supply pin" }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin_text]]
    if {$layers ne [list "LAYER $top_layer"]} { error "$supply pins of $lef_file are on $layers, not $top_layer" }
  }
  puts "wrote $lef_file"
}
