# lanes onto the top's mean again, with the parasitics of the global routes
source [file join [file dirname [info script]] lane_clock.tcl]
resize_lane_clocks
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

puts "clock: after global routing"
report_worst_slack -max
report_worst_slack -min

puts "slew: [sta::max_slew_violation_count] pins over their limit on the global routes"
