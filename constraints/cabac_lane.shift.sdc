set period 10000

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test controls
# scan shift holds both at 1, so every flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# every port
set budget [expr {0.40 * $period}]
set_input_delay {*}$core -max $budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# hold budgets as in operation, since shift paths share their repair
set ring_hold 20
set scan_hold 10
set stream_hold 10
set init_hold 20
set control_hold 25
set_input_delay {*}$core -min $ring_hold [get_ports {ring_in_valid ring_in_head ring_in_data* ring_out_busy}]
set_input_delay {*}$core -min $scan_hold [get_ports scan_in*]
set_input_delay {*}$core -min $stream_hold [get_ports {in_valid in_data* in_last}]
set_input_delay {*}$core -min $init_hold [get_ports {init_valid init_addr* init_data*}]
set_input_delay {*}$core -min $control_hold [get_ports {rst_n lane_id* lane_enable error_clear* out_ready}]
