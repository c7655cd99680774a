# ============================================================================
# wdec_1200.func.sdc  Top level of the 1.2 GHz grade, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.
# The layout sets ::clock_tree_built to 1 and reads this file again once the
# tree is built, so that port budgets count from the registers' mean clock
# arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Configuration clock
# ============================================================================

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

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

# The SRAMs have a typical view only. They sit inside the stage partitions, so
# the top sees their library cell only when it is timed flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ============================================================================
# Mode
# ============================================================================

# Functional operation holds scan_en low, so every scan multiplexer selects
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# ============================================================================
# Core clock interfaces
# ============================================================================

# Ingress
# 45.1% of the period, the ingress's share at 1.1 GHz
set ingress_inputs  [get_ports {in_valid in_first in_data[*]}]
set ingress_outputs [get_ports in_ready]
set_input_delay  {*}$core_edge -max 376 $ingress_inputs
set_input_delay  {*}$core_edge -min 0   $ingress_inputs
set_output_delay {*}$core_edge -max 376 $ingress_outputs
set_output_delay {*}$core_edge -min 0   $ingress_outputs

# Matrix-engine bus
# The engine and the NoC run on the same clock and keep their share of the
# cycle: 65% of 833 ps, rev B's share, in both directions. The
# minimum delays stay at 0.
set engine_outputs [get_ports {me_valid me_data[*]}]
set engine_ready   [get_ports me_ready]
set_output_delay {*}$core_edge -max 542 $engine_outputs
set_output_delay {*}$core_edge -min 0   $engine_outputs
set_input_delay  {*}$core_edge -max 542 $engine_ready
set_input_delay  {*}$core_edge -min 0   $engine_ready

# Scan chains 1 to 12
# The scan flops' scan inputs keep their setup check while scan_en is low, so
# the chains' ports get the ingress budget.
set scan_core_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay  {*}$core_edge -max 376 $scan_core_inputs
set_input_delay  {*}$core_edge -min 0   $scan_core_inputs
set_output_delay {*}$core_edge -max 376 $scan_core_outputs
set_output_delay {*}$core_edge -min 0   $scan_core_outputs
# Setup to the scan outputs is false in this mode: each scan output is the
# AND of scan_en and its chain's last register, and scan_en is held at 0
# above, so the outputs stay 0. The partitions' timing views cannot carry
# that case analysis, and time clk to scan_out through the gate (about
# 485 ps at SS with the partition's tree). The testbench checks at every
# cycle that scan_out is 0 while scan_en is low. Hold stays checked.
set_false_path -setup -to $scan_core_outputs

# ============================================================================
# Configuration clock interfaces
# ============================================================================

# Register port and scan chain 0
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[0]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay  {*}$config_edge -max 1600 $register_inputs
set_input_delay  {*}$config_edge -min 0    $register_inputs
set_output_delay {*}$config_edge -max 1600 $register_outputs
set_output_delay {*}$config_edge -min 0    $register_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# clk and cfg_clk have no phase relation. Every crossing is a level that
# passes a two-flop synchronizer, or held data that stays stable while such a
# level passes. One core period bounds every crossing path, so held data
# always settles ahead of the level that releases it.
set crossing_bound 833

# Levels and held data from the register port into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Levels and counter values from the core to the register port
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The resets arrive at any time. Each gets an input delay on its own domain's
# clock so that its port and synchronizer input are timed at all, and the
# bound below then replaces the one-cycle setup check.
set_input_delay {*}$core_edge   0 [get_ports rst_n]
set_input_delay {*}$config_edge 0 [get_ports cfg_rst_n]
# rst_n is asynchronous and feeds only its two-flop reset synchronizer, so its
# wire is bounded in place of an input delay.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# The synchronizer resolves any arrival, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and feeds only its two-flop reset synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports cfg_rst_n]
# The synchronizer resolves any arrival, so no hold check applies
set_false_path -hold -from [get_ports cfg_rst_n]
