# ============================================================================
# mdet1200/func.sdc
# Functional mode constraints of the 1.2 GHz grade of mdet, in ps and fF
# Those of release 1.1 (constraints/func.sdc) with the clk period of 833 ps
# in place of 943 ps, in the clock and in the bounds of one clk period.
# Port budgets, uncertainty, derates and the shift clock are unchanged.
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period 833  [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# scan_en is 0 in functional use, which selects the data input of every scan
# flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The chain inputs are held low outside test, so the scan input of each
# chain's first flop carries no functional path.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# Record input and LLR output ports, clk
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set record_in  [get_ports {in_data[*] in_valid in_last}]
set record_out [get_ports in_ready]
set llr_in     [get_ports out_ready]
set llr_out    [get_ports {out_data[*] out_valid}]

set_input_delay  {*}$core_clock -max 380 $record_in
set_input_delay  {*}$core_clock -min 0   $record_in
set_output_delay {*}$core_clock -max 380 $record_out
set_output_delay {*}$core_clock -min 0   $record_out
set_input_delay  {*}$core_clock -max 420 $llr_in
set_input_delay  {*}$core_clock -min 0   $llr_in
set_output_delay {*}$core_clock -max 420 $llr_out
set_output_delay {*}$core_clock -min 0   $llr_out

# ============================================================================
# Register port, cfg_clk
# ============================================================================
set port_clock [at_mean_arrival cfg_clk]

set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_rdata[*] reg_ack}]

set_input_delay  {*}$port_clock -max 2000 $reg_in
set_input_delay  {*}$port_clock -min 0    $reg_in
set_output_delay {*}$port_clock -max 2000 $reg_out
set_output_delay {*}$port_clock -min 0    $reg_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and cfg_rst_n change at any time and are sampled by the first flop
# of their synchronizers, so no hold relation to a clock exists. The
# setup bound keeps the wire to each synchronizer within one period of its
# clock.
set_max_delay 833  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ============================================================================
# Crossings between clk and cfg_clk
# ============================================================================
# reg_req and the acknowledge cross through two-flop synchronizers, and
# address, write data and read data are held stable while the request is
# high. Each crossing is bounded to one clk period so that the held data
# settle before the synchronized request is seen. Hold does not apply.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
