# ============================================================================
# wdec_scale.func.sdc  Scale partition, functional mode
# ============================================================================

# Units are ps and fF. The layout sets ::clock_tree_built to 1 and reads this
# file again once the tree is built. Timing views are written with
# ::without_port_drivers set to 1, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::without_port_drivers]} {
  set ::without_port_drivers 0
}

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Functional operation holds scan_en low, so every scan multiplexer selects
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================

if {!$::without_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# ============================================================================
# Core clock interfaces
# ============================================================================

# Partition port budgets
# Every partition port but me_ready is registered on both sides, so each hop
# is one register-to-register path with 909 - 27 = 882 ps to share.
# The partial sum from stage 3 crosses a channel of 12 um or less. It keeps
# 30 ps for the channel and halves the rest, so each side has 426 ps inside
# and sees 456 ps outside.
# Scale, stall, reset and scan come from the top, and stall_req goes to the
# stall register near the centre of the die. The partition keeps 250 ps
# beside its pin and leaves 632 ps to the top's wires.
# The matrix-engine bus takes the top's budgets and adds 20 ps for the top's
# wire from this partition's east edge to the die's pins.

# Every input but scan_in and me_ready comes straight from a register of the
# top or of the last stage, and keeps 20 ps of the fastest flop's
# clock-to-output at FF with the early derate (21.1 ps) as its minimum
# delay. Flat hold at FF checks it. scan_in comes from a die pin.

# Partial sum
set sum_inputs [get_ports {sum_valid sum_in[*]}]
set_input_delay {*}$core_edge -max 456 $sum_inputs
set_input_delay {*}$core_edge -min 20  $sum_inputs

# Top interface
set top_inputs  [get_ports {rst_n stall scale[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set top_outputs [get_ports {stall_req scan_out[*]}]
set_input_delay  {*}$core_edge -max 632 $top_inputs
set_input_delay  {*}$core_edge -min 20  $top_inputs
set_input_delay  {*}$core_edge -max 632 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 632 $top_outputs
set_output_delay {*}$core_edge -min 0   $top_outputs

# Matrix-engine bus
# me_ready is held to the rev B budget of 590 ps at the die's pin, so that the
# logic which meets it is in place before the clock tree is frozen. The top
# keeps 40 ps: its port buffer takes 22 ps at best (an SLVT BUFx6f) and the
# wire under 1 ps, and with the 20 ps first planned rev B's sign-off missed
# by 7.5 ps at SS on this port.
set engine_outputs [get_ports {me_valid me_data[*]}]
set engine_ready   [get_ports me_ready]
set_output_delay {*}$core_edge -max 520 $engine_outputs
set_output_delay {*}$core_edge -min 0   $engine_outputs
set_input_delay  {*}$core_edge -max 630 $engine_ready
set_input_delay  {*}$core_edge -min 0   $engine_ready
