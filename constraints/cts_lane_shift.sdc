# in shift mode the top's test clock mux drives its scan clock into core_clk,
# while the lane's own mux puts scan_clk on the rx_clk registers. core_clk keeps
# its functional period, so scan_clk is taken as ten of its periods at each
# grade (9.41 ns at the mission's, 8.0 ns at the fast one, within the 10 ns scan
# clock) and the two are timed together: a lockup latch between the two trees
# then keeps its half cycle

# periods, uncertainties and budgets of the grade (mission or fast)
source constraints/grades.tcl
set core_period [grade_value core_period]
set rx_period [grade_value rx_period]
set scan_period [grade_value lane_scan_period]
if {abs($scan_period - 10.0 * $core_period) > 0.01} {
  error "cts_lane_shift: scan_clk must be ten core_clk periods"
}

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name rx_clk -period $rx_period -waveform [list 0 [expr {$rx_period / 2.0}]] [get_ports rx_clk]
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2.0}]] [get_ports scan_clk]

set_clock_uncertainty -setup [grade_value core_setup_unc] [get_clocks core_clk]
set_clock_uncertainty -setup [grade_value rx_setup_unc] [get_clocks rx_clk]
set_clock_uncertainty -setup [grade_value scan_setup_unc] [get_clocks scan_clk]
set_clock_uncertainty -hold [grade_value hold_unc] [get_clocks {core_clk rx_clk scan_clk}]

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
set_input_delay {*}$core -max [grade_value lane_core_port_max] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {rx_sync_n pw_* st_* scan_out*}]
set_output_delay {*}$core -max [grade_value lane_core_port_max] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# link characters from the tester
set_input_delay {*}$shift -max 4000 [get_ports rx_data*]
set_input_delay {*}$shift -min 0 [get_ports rx_data*]

# the link reset stays asynchronous, and the scan mux of its synchronizer blocks it while shifting
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
