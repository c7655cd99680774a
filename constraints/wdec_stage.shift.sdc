# ============================================================================
# wdec_stage.shift.sdc  Stage partition, scan shift mode
# ============================================================================

# Units are ps and fF. The layout sets ::clock_tree_built to 1 and reads this
# file again once the tree is built. Timing views are written with
# ::without_port_drivers set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::without_port_drivers]} {
  set ::without_port_drivers 0
}

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

# Shift holds scan_en high: every flip-flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, scan chains included. Inputs driven by a register of the top
# or of the partition before keep 20 ps of its clock-to-output as their
# minimum delay, as in the functional mode.
set port_budget 3000
set data_inputs [all_inputs -no_clocks]
set register_inputs [get_ports {rst_n stall code_valid code[*] wr_en wr_addr[*] wr_data[*] sum_in[*]}]
set_input_delay  {*}$core_edge -max $port_budget $data_inputs
set_input_delay  {*}$core_edge -min 0            $data_inputs
set_input_delay  {*}$core_edge -min 20           $register_inputs
set_output_delay {*}$core_edge -max $port_budget [all_outputs]
set_output_delay {*}$core_edge -min 0            [all_outputs]
