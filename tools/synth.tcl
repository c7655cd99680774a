# ============================================================================
# synth.tcl  gatesyn script for every level
# ============================================================================

# ============================================================================
# Options
# ============================================================================

set options [dict create \
  blackboxes {} \
  parameters {} \
  resets     {} \
  vts        {RVT LVT SLVT} \
  threads    4 \
  effort     medium]
foreach {key value} $argv {
  dict set options [string trimleft $key -] $value
}
foreach key {top sdc out rtl} {
  if {![dict exists $options $key]} {
    error "synth.tcl: -$key is required"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# ============================================================================
# Libraries: slow corner, macros last
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set libraries {}
foreach vt [dict get $options vts] {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x128.lib
read_liberty {*}$libraries

# The equivalence check reads the same libraries
set list_file [open $out/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

# Wires as the layout estimates them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options vts] {
  set tag [string range $vt 0 end-2]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# ============================================================================
# Cells
# ============================================================================

# The platform's bar on the smallest drive strengths, as the layout keeps it.
# Flip-flops are limited to DFFHQN, which the layout swaps for the scan flop
# SDFH. DFFHQx4 has no scan twin, and scan flops have no asynchronous reset.
# ICGx1_ASAP7_75t_R is the one clock gate, for the wrappers and for the gates
# that synthesis infers.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL]

# ============================================================================
# Design
# ============================================================================

set rtl_options {}
foreach module [dict get $options blackboxes] {
  lappend rtl_options -blackbox $module
}
foreach parameter [dict get $options parameters] {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}[dict get $options rtl]

# Registers keep their names and value, so that the equivalence check and the
# sign-off's register-by-register check against the RTL can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}

# A gate serves at least 16 register bits. Smaller enables keep their
# multiplexer, which at the first synthesis cut the inferred gates from 3,010
# to about 900 and their tree branches with them.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the registers' mean clock arrival. Synthesis would
# otherwise credit its estimate of the clock tree's depth to every input and
# charge it to every output, so the clocks are taken to arrive at once.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort [dict get $options effort] -stages $out/hints
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v

# ============================================================================
# Reports
# ============================================================================

report_results                    > $out/results.rpt
report_estimate -path_count 4     > $out/estimate.rpt
report_checks -path_count 10      > $out/paths.rpt
report_cell_usage                 > $out/cells.rpt
report_self_check                 > $out/self_check.rpt

# Counts by class: logic cells leave out buffers and ties, as the sign-off's
# logic_cells does. Macros and black boxes are counted apart.
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 \
  gates_inferred 0 gates_instantiated 0 slvt 0 lvt 0 rvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $master {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    if {[string match *u_icg* [get_full_name $cell]]} {
      dict incr counts gates_instantiated
    } else {
      dict incr counts gates_inferred
    }
  }
}

set summary [open $out/summary.rpt w]
puts $summary "level                 $top"
puts $summary "parameters            [dict get $options parameters]"
puts $summary "threshold_voltages    [dict get $options vts]"
dict for {name value} $counts {
  puts $summary [format "%-21s %d" $name $value]
}
puts $summary [format "%-21s %.1f" slvt_share_pct \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $summary [format "%-21s %.2f" cell_area_um2 $area]

# The estimate's slack counts placed wires and the buffers that the layout
# adds. The ideal figure leaves wide nets unbuffered.
set estimate_file [open $out/estimate.rpt r]
set estimated_slack {}
foreach line [split [read $estimate_file] \n] {
  if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
    lappend estimated_slack $slack
  }
}
close $estimate_file
if {![llength $estimated_slack]} {
  error "synth.tcl: no timed path in $out/estimate.rpt"
}
set estimated_slack [tcl::mathfunc::min {*}$estimated_slack]
puts $summary [format "%-21s %.1f" estimated_slack_ps $estimated_slack]
puts $summary [format "%-21s %.1f" ideal_slack_ps [worst_slack -max]]
close $summary

write_netlist $out/netlist.v
