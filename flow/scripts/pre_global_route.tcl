# repair margins from the tree on
# They are set here because the placement stages read the same settings and keep no margin.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 10
# The lane's first routed run left two pins 1.1 ps over the slow corner's 320 ps slew limit, with
# extracted parasitics; repair after global route aims 10% below the limits.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
