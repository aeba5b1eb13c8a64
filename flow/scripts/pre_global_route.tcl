# repair margins from the tree on
# They are set here because the placement stages read the same settings and keep no margin.
# At the margins of 5 and 10 ps, sign-off read setup +2.1 ps in the lane (run lane_r5) and hold
# +1.2 ps at FF in the top (run top_r10). The hold margins of both levels are derived in
# doc/specification.rst, section Hold margins.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(HOLD_REPAIR_MARGIN)] ? $::env(HOLD_REPAIR_MARGIN) : 20}]
# The lane's first routed run left two pins 1.1 ps over the slow corner's 320 ps slew limit, with
# extracted parasitics; repair after global route aims 10% below the limits.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
