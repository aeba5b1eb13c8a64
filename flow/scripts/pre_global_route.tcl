# repair margins from the tree on
# They are set here because the placement stages read the same settings and keep no margin.
# At the margins of 5 and 10 ps, sign-off read setup +2.1 ps in the lane (run lane_r5) and hold
# +1.2 ps at FF in the top (run top_r10). The hold margins of both levels are derived in
# doc/specification.rst, section Hold margins.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(HOLD_REPAIR_MARGIN)] ? $::env(HOLD_REPAIR_MARGIN) : 20}]
# The lane's first routed run left two pins 1.1 ps over the slow corner's 320 ps slew limit, with
# extracted parasitics; repair after global route aims 10% below the limits.
# A scan enable net of the top with 91 loads on one buffer, repaired to 10% here, read 378 ps at
# sign-off against 320 (trial top_rc1), so the top repairs to ROUTE_SLEW_MARGIN.
set ::env(SLEW_MARGIN) [expr {[info exists ::env(ROUTE_SLEW_MARGIN)] ? $::env(ROUTE_SLEW_MARGIN) : 10}]
set ::env(CAP_MARGIN) 10

# logic with setup slack to spare
# The platform bars the *xp* sizes, so synthesis and repair leave most logic one size above the
# smallest of its function. Synthesized logic with more than DOWNSIZE_SLACK_PS of setup slack at the
# slow corner takes the smallest size of its function and threshold voltage here, and the stock
# repair below, which keeps the bar, mends the slews and paths that this costs.
if {[info exists ::env(DOWNSIZE_SLACK_PS)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::set_cmd_scene [sta::find_scene slow]
  set cell_name {^(.*?)x(\d+p?\d*|p\d+)f?_ASAP7_75t_(\w+)$}
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![regexp $cell_name [$master getName] -> function drive vt]} continue
      if {[regexp {^(DFF|SDF|ICG|HB|TIE)} $function]} continue
      dict lappend sizes $function,$vt $master
    }
  }

  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set swaps {}
  foreach inst [$block getInsts] {
    if {![regexp {^_\d+_$} [regsub {^.*/} [$inst getName] {}]]} continue
    set master [$inst getMaster]
    if {![regexp $cell_name [$master getName] -> function drive vt] || ![dict exists $sizes $function,$vt]} continue
    set smallest $master
    foreach candidate [dict get $sizes $function,$vt] {
      if {[$candidate getWidth] < [$smallest getWidth]} { set smallest $candidate }
    }
    if {$smallest eq $master} continue
    set slack inf
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    if {$slack > $::env(DOWNSIZE_SLACK_PS)} { lappend swaps [list $inst $master $smallest] }
  }

  set saved 0.0
  foreach swap $swaps {
    lassign $swap inst master smallest
    if {[$inst swapMaster $smallest]} {
      set saved [expr {$saved + ([$master getWidth] - [$smallest getWidth]) * [$master getHeight] / double($units) / $units}]
    }
  }
  estimate_parasitics -placement
  puts [format "downsize: %d cells over %s ps of setup slack take their smallest size, %.1f um2 less" \
    [llength $swaps] $::env(DOWNSIZE_SLACK_PS) $saved]
  report_worst_slack -max
  report_worst_slack -min
}
