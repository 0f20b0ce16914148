# ============================================================================
# mdet1200/shift.sdc
# Scan shift mode constraints of the 1.2 GHz grade of mdet, in ps and fF
# Those of release 1.1 (constraints/shift.sdc) with the functional clk period
# of 833 ps in place of 943 ps in the bounds of one functional clk period.
# Port budgets, uncertainty, derates and the shift clock are unchanged.
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# scan_en is 1 while the chains shift: every scan flop takes its scan input
# and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories come with a typical view only, so they carry a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Ports on clk: chains 0 to 6 and the data ports
# ============================================================================
# The tester drives and strobes every pin 3 ns from its clock edge.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                         scan_in[5] scan_in[6] in_data[*] in_valid in_last out_ready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                         scan_out[5] scan_out[6] in_ready out_data[*] out_valid}]

set_input_delay  {*}$core_clock -max 3000 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0    $core_out

# ============================================================================
# Ports on cfg_clk: chain 7 and the register port
# ============================================================================
set port_clock [at_mean_arrival cfg_clk]

set port_in  [get_ports {scan_in[7] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_out [get_ports {scan_out[7] reg_rdata[*] reg_ack}]

set_input_delay  {*}$port_clock -max 3000 $port_in
set_input_delay  {*}$port_clock -min 0    $port_in
set_output_delay {*}$port_clock -max 3000 $port_out
set_output_delay {*}$port_clock -min 0    $port_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and cfg_rst_n change at any time and are sampled by the first flop
# of their synchronizers, so no hold relation to a clock exists. The
# setup bound is the functional one, one period of each synchronizer's
# functional clock.
set_max_delay 833  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ============================================================================
# Crossings between clk and cfg_clk
# ============================================================================
# No chain crosses between the clocks. The functional crossings through the
# synchronizers and the held register-port data keep their functional
# bound of 833 ps, one functional clk period. Hold does not apply.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
