# ============================================================================
# synth_equiv.tcl  gatesyn netlist for register-by-register comparison
# ============================================================================

# ============================================================================
# Options
# ============================================================================

set options [dict create blackboxes {} resets {} threads 3]
foreach {key value} $argv {
  dict set options [string trimleft $key -] $value
}
foreach key {top sdc out rtl} {
  if {![dict exists $options $key]} {
    error "synth_equiv.tcl: -$key is required"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# ============================================================================
# Libraries: slow corner, RVT, macros last
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram_256x128.lib]
read_liberty {*}$libraries

set list_file [open $out/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

set_dont_use [list DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]

# ============================================================================
# Design
# ============================================================================

set rtl_options {}
foreach module [dict get $options blackboxes] {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}[dict get $options rtl]

# No clock gates are inferred, because a strict comparison pairs every
# register and finds no partner for a gate that the other side lacks. The
# instantiated gates of the wrappers stay on both sides.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}
set_clock_gating -off

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort low -stages $out/hints
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v
write_netlist $out/netlist.v
