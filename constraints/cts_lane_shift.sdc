# in shift mode the top's test clock mux drives its scan clock into core_clk,
# while the lane's own mux puts scan_clk on the rx_clk registers. core_clk keeps
# its functional period, so scan_clk is taken as ten of its periods (9.41 ns,
# within the 10 ns scan clock) and the two are timed together
create_clock -name core_clk -period 941.176 -waveform {0 470.588} [get_ports core_clk]
create_clock -name rx_clk -period 3764.706 -waveform {0 1882.353} [get_ports rx_clk]
create_clock -name scan_clk -period 9411.765 -waveform {0 4705.882} [get_ports scan_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 113 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk scan_clk}]

# scan shift, in which the test clock mux passes scan_clk and the chains are open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rx_clk is stopped while shifting. the mapped clock mux keeps a term of both
# clock inputs that its select can't block, so the idle clock is held low
set_case_analysis 0 [get_ports rx_clk]

set_load 10 [all_outputs]

# on-chip variation, doubled on the register files because they have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set shift [at_mean_arrival scan_clk]

# core_clk ports, scan ports among them, keep their functional budgets
set core_inputs [get_ports {core_rst_n bc_* cfg_* scan_in*}]
set_input_delay {*}$core -max 420 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {rx_sync_n pw_* st_* scan_out*}]
set_output_delay {*}$core -max 420 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# link characters from the tester
set_input_delay {*}$shift -max 4000 [get_ports rx_data*]
set_input_delay {*}$shift -min 0 [get_ports rx_data*]

# the link reset stays asynchronous, and the scan mux of its synchronizer blocks it while shifting
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
