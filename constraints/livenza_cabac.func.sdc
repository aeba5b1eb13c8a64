set core_period 1111
set fabric_period 2500

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 70 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# crossings between the asynchronous clocks
# Every crossing is a handshake whose request passes a two-flop synchronizer while the word it
# announces is held. Bounding each direction by one period of the receiving clock lets the word
# settle before the request can be seen, and the bound stays checked, unlike a false path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# asynchronous core reset
# rst_core_n only clears the two flops of the reset synchronizer, so its bound replaces their recovery check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# the synchronizer retimes the release, so no removal margin is needed
set_false_path -hold -from [get_ports rst_core_n]

# test controls
# test_mode is 0 in operation. Holding it keeps the reset synchronizer in the path and the clock gates under ENA alone.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the table SRAM views are typical only, so they carry twice the derate
set srams [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
# The flow repairs input hold against an arrival input_hold_margin earlier than the budget, because
# the register nearest the mean, which the budgets count from, moves between the flow's parasitics
# and sign-off's. Sign-off leaves input_hold_margin unset.
set input_hold [expr {[info exists ::input_hold_margin] ? -$::input_hold_margin : 0}]

# west: bin and return channels
set west_inputs [get_ports {bin*_data* bin*_valid ret*_ready}]
set west_outputs [get_ports {bin*_ready ret*_data* ret*_valid}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min $input_hold $west_inputs
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east: bitstream ports
set stream_inputs [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready s_axis_room* m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 560 $stream_inputs
set_input_delay {*}$core -min $input_hold $stream_inputs
set_output_delay {*}$core -max 560 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# north: AHB-Lite, with ahb_hresetn as a synchronous input
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min $input_hold $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# south: scan, which runs at speed while scan_en is free
# The last chain is the fabric chain. scan_en is timed from clk_core alone, so its paths to the fabric
# flops fall under the bound between the clocks.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min $input_hold $core_scan_inputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 400 [get_ports scan_in\[$fabric_chain\]]
set_input_delay {*}$fabric -min $input_hold [get_ports scan_in\[$fabric_chain\]]
set_output_delay {*}$fabric -max 450 [get_ports scan_out\[$fabric_chain\]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out\[$fabric_chain\]]
