# ============================================================================
# wdec.shift.sdc  Top level, scan shift mode
# ============================================================================

# Units are ps and fF. The layout sets ::clock_tree_built to 1 and reads this
# file again once the tree is built.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Configuration clock
# ============================================================================

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# Shift holds scan_en high: every flip-flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

set port_budget 3000

# Ingress and matrix-engine bus
set core_inputs  [get_ports {in_valid in_first in_data[*] me_ready}]
set core_outputs [get_ports {in_ready me_valid me_data[*]}]
set_input_delay  {*}$core_edge -max $port_budget $core_inputs
set_input_delay  {*}$core_edge -min 0            $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0            $core_outputs

# Scan chains 1 to 12
set scan_core_inputs  [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay  {*}$core_edge -max $port_budget $scan_core_inputs
set_input_delay  {*}$core_edge -min 0            $scan_core_inputs
set_output_delay {*}$core_edge -max $port_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0            $scan_core_outputs

# ============================================================================
# Configuration clock interfaces
# ============================================================================

# Register port and scan chain 0
set config_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[0]}]
set config_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay  {*}$config_edge -max $port_budget $config_inputs
set_input_delay  {*}$config_edge -min 0            $config_inputs
set_output_delay {*}$config_edge -max $port_budget $config_outputs
set_output_delay {*}$config_edge -min 0            $config_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The chains never cross between clocks, and the tester runs both clocks
# without a fixed phase. Capture paths between the domains keep the
# functional mode's reasons and are bounded by one shift period.
set crossing_bound 10000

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
set_input_delay {*}$core_edge   -max $port_budget [get_ports rst_n]
set_input_delay {*}$core_edge   -min 0            [get_ports rst_n]
set_input_delay {*}$config_edge -max $port_budget [get_ports cfg_rst_n]
set_input_delay {*}$config_edge -min 0            [get_ports cfg_rst_n]
# rst_n is asynchronous and feeds only its two-flop reset synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# The synchronizer resolves any arrival, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and feeds only its two-flop reset synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports cfg_rst_n]
# The synchronizer resolves any arrival, so no hold check applies
set_false_path -hold -from [get_ports cfg_rst_n]
