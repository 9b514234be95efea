# scan shift mode, times in ps and loads in fF

set clk_period 10000
set pclk_period 10000

# crossings and raw resets keep the functional core period as their bound
set crossing_bound 1176

# clocks, both from the tester
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# mode
# shift mode: every flop takes its scan input, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports wdb_out_*]
set_max_transition 200 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# tester strobes: inputs settle and outputs are sampled 2 ns around the shift edge
set tester_delay 2000

# scan chains, chain 0 on pclk and chains 1 to 7 on clk
set scan_in_pclk [get_ports {scan_in[0]}]
set scan_in_clk [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_pclk [get_ports {scan_out[0]}]
set scan_out_clk [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pclk_outside -max $tester_delay $scan_in_pclk
set_input_delay {*}$pclk_outside -min 0 $scan_in_pclk
set_input_delay {*}$clk_outside -max $tester_delay $scan_in_clk
set_input_delay {*}$clk_outside -min 0 $scan_in_clk
set_output_delay {*}$pclk_outside -max $tester_delay $scan_out_pclk
set_output_delay {*}$pclk_outside -min 0 $scan_out_pclk
set_output_delay {*}$clk_outside -max $tester_delay $scan_out_clk
set_output_delay {*}$clk_outside -min 0 $scan_out_clk

# functional outputs toggle while the chains shift, and the tester strobes them too
set clk_outputs [get_ports {smp_ready pri_ready ext_valid ext_data[*] wdb_out_valid wdb_out_data[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$clk_outside -max $tester_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_output_delay {*}$pclk_outside -max $tester_delay $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# functional inputs reach only data pins, which shift mode deselects, and clock gate
# enables, which scan_en overrides. They get the tester's delay all the same.
set clk_inputs [get_ports {smp_valid smp_data[*] pri_valid pri_data[*] ext_ready wdb_in_valid wdb_in_data[*]}]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$clk_outside -max $tester_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_input_delay {*}$pclk_outside -max $tester_delay $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs

# asynchronous resets
# The raw resets still reach the data inputs of the first synchronizer stages, which
# the timer keeps although scan_en deselects them. They get the functional bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# The timer also keeps the data inputs that scan_en deselects, so the crossings between
# the two tester clocks keep the functional bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
