# ============================================================================
# wdec_stage_1200.func.sdc  Stage partition of the 1.2 GHz grade, functional mode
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

# The codebook SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
# Every partition port is registered on both sides, so each hop is one
# register-to-register path with 833 - 27 = 806 ps to share. The timing
# views do not show the late derate on the clock paths that the two
# registers do not share, about 36 ps, so every hop reserves it.
# A partial-sum hop crosses a channel of 12 um or less. It keeps 30 ps for
# the channel and 36 ps for the derate and halves the rest, so each side has
# 370 ps inside and sees 436 ps outside.
# Codes, writes, stall, reset and scan come from the top. The partition
# keeps 250 ps for the register beside its pin, the derate takes 36 ps, and
# the top's side is 520 ps, so the pins see 556 ps outside.
# Every input but scan_in comes straight from a register of the top or of
# the stage before, whose clock-to-output is at least 21.1 ps at FF with the
# early derate. The inputs keep 20 ps of that as their minimum delay, and
# flat hold at FF checks it. scan_in comes from a die pin.

# Top interface
set top_inputs  [get_ports {rst_n stall code_valid code[*] wr_en wr_addr[*] wr_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set top_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max 556 $top_inputs
set_input_delay  {*}$core_edge -min 20  $top_inputs
set_input_delay  {*}$core_edge -max 556 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 556 $top_outputs
set_output_delay {*}$core_edge -min 0   $top_outputs

# Partial sum
set sum_inputs  [get_ports {sum_in[*]}]
set sum_outputs [get_ports {sum_out[*] sum_valid}]
set_input_delay  {*}$core_edge -max 436 $sum_inputs
set_input_delay  {*}$core_edge -min 20  $sum_inputs
set_output_delay {*}$core_edge -max 436 $sum_outputs
set_output_delay {*}$core_edge -min 0   $sum_outputs
