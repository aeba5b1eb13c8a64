# the flow connects supplies only at its final step, so the buffers of the resizer get theirs here
global_connect

# inputs under case analysis
# Port buffering and repair leave a net alone while case analysis holds it, and the top's test_mode
# reached 14 clock gate pins across the die unbuffered. Its tree is repaired with the case lifted.
if {[info exists ::env(CASE_PORTS)]} {
  estimate_parasitics -placement
  foreach port $::env(CASE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $::env(CASE_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
  detailed_placement
  global_connect
}

# long wires
# The ring wrap's wires from the lane 1/2 channel to its registers under lane 0 were left at 123 um
# with placement parasitics, and routed 246 um through the west strip they read 436 ps of slew at
# sign-off (first clean rebuild of run r12). Wires over MAX_WIRE_UM get repeaters, which the
# legalizer puts in the channels between the lanes.
if {[info exists ::env(MAX_WIRE_UM)]} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin 10 -cap_margin 10
  detailed_placement
  global_connect
}

# setup repair on the legal placement, so that the placed database already carries it
# Hold waits for the clock tree, where the flow repairs it against propagated clocks.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
