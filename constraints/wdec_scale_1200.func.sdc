# ============================================================================
# wdec_scale_1200.func.sdc  Scale partition of the 1.2 GHz grade, functional mode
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

create_clock -name clk -period 833 [get_ports clk]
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

# Partition port budgets (specification, the 1.2 GHz grade's budgets)
# Every partition port but me_ready is registered on both sides, so each hop
# is one register-to-register path with 833 - 27 = 806 ps to share, of which
# 36 ps are reserved for the late derate on the clock paths that the two
# registers do not share, which the timing views do not show.
# The partial sum from stage 3 crosses a channel of 12 um or less. It keeps
# 30 ps for the channel and halves the rest, so each side has 370 ps inside
# and sees 436 ps outside.
# Scale, stall, reset and scan come from the top, and stall_req goes to the
# stall register near the centre of the die. The partition keeps 250 ps
# beside its pin, so the pins see 556 ps outside.

# Every input but scan_in and me_ready comes straight from a register of the
# top or of the last stage, and keeps 20 ps of the fastest flop's
# clock-to-output at FF with the early derate (21.1 ps) as its minimum
# delay. Flat hold at FF checks it. scan_in comes from a die pin.

# Partial sum
set sum_inputs [get_ports {sum_valid sum_in[*]}]
set_input_delay {*}$core_edge -max 436 $sum_inputs
set_input_delay {*}$core_edge -min 20  $sum_inputs

# Top interface
set top_inputs  [get_ports {rst_n stall scale[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set top_outputs [get_ports {stall_req scan_out[*]}]
set_input_delay  {*}$core_edge -max 556 $top_inputs
set_input_delay  {*}$core_edge -min 20  $top_inputs
set_input_delay  {*}$core_edge -max 556 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 556 $top_outputs
set_output_delay {*}$core_edge -min 0   $top_outputs

# Matrix-engine bus
# The die's pins have 542 ps outside in both directions. The top adds its
# measured terms between the die pin and this partition's pins: the port
# buffer and wire, about 24 ps at best (an SLVT BUFx6f and under 1 ps of
# wire), and the late arrival of the top's reference register behind the
# partition's mean, about 29 ps in rev B. The pins see 595 ps outside, and
# me_ready's paths keep 833 - 27 - 595 = 211 ps inside.
set engine_outputs [get_ports {me_valid me_data[*]}]
set engine_ready   [get_ports me_ready]
set_output_delay {*}$core_edge -max 595 $engine_outputs
set_output_delay {*}$core_edge -min 0   $engine_outputs
set_input_delay  {*}$core_edge -max 595 $engine_ready
set_input_delay  {*}$core_edge -min 0   $engine_ready
