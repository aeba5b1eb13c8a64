set period 1111

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test controls
# test_mode is 0 in operation. Holding it leaves the clock gates under ENA alone, as in silicon.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
# The minimum input delays are the earliest arrivals that the top delivers at FF and SS, less 10 ps.
# The west channels arrive before the mean at SS, so they keep 0.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# west: bin and return channels
set west_inputs [get_ports {bin_data* bin_valid ret_ready}]
set west_outputs [get_ports {bin_ready ret_data* ret_valid}]
set_input_delay {*}$core -max 460 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 510 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# south and north: snapshot ring
set ring_hold 20
set ring_budget [expr {0.70 * $period}]
set ring_inputs [get_ports {ring_in_valid ring_in_head ring_in_data* ring_out_busy}]
set ring_outputs [get_ports {ring_in_busy ring_out_valid ring_out_head ring_out_data*}]
set_input_delay {*}$core -max $ring_budget $ring_inputs
set_input_delay {*}$core -min $ring_hold $ring_inputs
set_output_delay {*}$core -max $ring_budget $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# east: scan chain ports, which cross the top from its south edge and meet one flop each in the lane
set scan_budget [expr {0.70 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set scan_hold 10
set_input_delay {*}$core -min $scan_hold [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# east: reset, stream, initialization and status
set east_budget [expr {0.50 * $period}]
set east_inputs [get_ports {rst_n scan_en test_mode lane_id* lane_enable init_valid init_addr* init_data* out_ready in_valid in_data* in_last error_clear*}]
set east_outputs [get_ports {init_req init_type* init_qp* out_valid out_data* out_last out_keep* in_ready stream_room sbuf_level* sbuf_full stall_full status*}]
set_input_delay {*}$core -max $east_budget $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# east hold budgets: stream input, initialization, and control with the output handshake
# scan_en and test_mode keep 0, because the top holds them in both modes.
set stream_hold 10
set init_hold 20
set control_hold 25
set_input_delay {*}$core -min $stream_hold [get_ports {in_valid in_data* in_last}]
set_input_delay {*}$core -min $init_hold [get_ports {init_valid init_addr* init_data*}]
set_input_delay {*}$core -min $control_hold [get_ports {rst_n lane_id* lane_enable error_clear* out_ready}]
