# clocks
create_clock -name clk_core -period 7.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# func mode holds the scan enable and the reset bypass low
set_case_analysis 0 [get_ports scan_en]
# func mode holds the reset bypass low, so the synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {raw_out_* ring_out_* scan_out*}]
set_load 0.020 [get_ports {rec_valid rec_data* slope_valid slope_last slope_data*}]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# pixel stream and raw-frame entry, west edge
set_input_delay {*}$core -max 3.2 [get_ports {pix_valid pix_sof pix_tag* pix_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_sof pix_tag* pix_data*}]
set_input_delay {*}$core -max 3.6 [get_ports {raw_in_valid raw_in_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {raw_in_valid raw_in_data*}]

# raw-frame exit, east edge
set_output_delay {*}$core -max 3.6 [get_ports {raw_out_valid raw_out_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {raw_out_valid raw_out_data*}]

# record and slope streams, north edge
set_input_delay {*}$core -max 4.4 [get_ports {rec_ready slope_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {rec_ready slope_ready}]
set_output_delay {*}$core -max 4.4 [get_ports {rec_valid rec_data* slope_valid slope_last slope_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_valid rec_data* slope_valid slope_last slope_data*}]

# ring, south edge
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# test inputs are held by case analysis in func mode; the flow frees scan_en and times it from here
set_input_delay {*}$core -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# the chains carry nothing in func mode, so their ends have no budget; a core period bounds the wires
set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_in*]
# the chains carry nothing in func mode, so there is no hold relation at their ends
set_false_path -hold -from [get_ports scan_in*]
# the chains carry nothing in func mode, so their ends have no budget; a core period bounds the wires
set_max_delay 7.0 -ignore_clock_latency -to [get_ports scan_out*]
# the chains carry nothing in func mode, so there is no hold relation at their ends
set_false_path -hold -to [get_ports scan_out*]

# resets are asynchronous and reach only the synchronizers in func mode; bound their wire so that release stays within a core period
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# the ring bridge holds its data until the toggles have passed two-flop synchronizers; one core period bounds the skew between data and toggle
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the ring bridge holds its data until the toggles have passed two-flop synchronizers; one core period bounds the skew between data and toggle
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
