# The lanes' clock buffers keep the sizes of the tree step: global routing's parasitics read every
# lane 21 to 25 ps earlier than the extracted ones after detailed routing (trials top_e1 and top_e2),
# and the routing ECO stage sets their flavors from the extracted parasitics (lane_clock_trim.tcl).
estimate_parasitics -global_routing

puts "clock: after global routing"
report_worst_slack -max
report_worst_slack -min

puts "slew: [sta::max_slew_violation_count] pins over their limit on the global routes"
