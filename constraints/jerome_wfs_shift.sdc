# clocks
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_ring -period 20.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode selects the scan data of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers, so the reset pins drive the flops
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {raw_out_* ring_out_* scan_out*}]
set_load 0.020 [get_ports {rec_valid rec_data* slope_valid slope_last slope_data*}]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# every port gets the tester's 8 ns; chain 15 and the ring ports run on clk_ring
set core_inputs [get_ports {pix_* raw_in_* rec_ready slope_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {raw_out_* rec_valid rec_data* slope_valid slope_last slope_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

set_input_delay {*}$core -max 8.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 8.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 8.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# in shift the reset pins reach every flop through the bypass; half a shift period bounds that tree
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# the ring bridge holds its data until the toggles have passed two-flop synchronizers; one core period bounds the skew between data and toggle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the ring bridge holds its data until the toggles have passed two-flop synchronizers; one core period bounds the skew between data and toggle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
