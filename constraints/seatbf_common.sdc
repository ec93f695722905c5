source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
foreach {port value} $test_case {
  # test_mode and scan_en select the mode, so they are held constant in each mode
  set_case_analysis $value [get_ports $port]
}

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their delays carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# snapshot input
set snapshot [get_ports {snap_valid snap_first snap_data[*]}]
set_input_delay {*}$core -max 5.0 $snapshot
set_input_delay {*}$core -min 0.0 $snapshot

# beam and map outputs
set results [get_ports {beam_* map_*}]
set_output_delay {*}$core -max 6.25 $results
set_output_delay {*}$core -min 0.0 $results

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# resets
# the transit bound below counts from the pin, so the resets take no reference pin. With one, the path
# started at the clock's mean arrival, which left 4.8 ns at ss for the test-mode reset to cross the core.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# both resets are asserted asynchronously and released through synchronizers, so only their transit is bounded
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the raw resets, for the same reason
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# the clocks are asynchronous and every crossing goes through a two-flop synchronizer or is held by one, so only transit is bounded
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound in the other direction
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same in the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
