# lane hold budgets
# Inputs are timed at their first load inside the lane, counted from the lane's register mean
# (lane_means, set by flat_timing.tcl). A budget of 0 is reported but not judged, since it bounds nothing.

source [file join [file dirname [info script]] lane_ports.tcl]

proc earliest {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
  }
  expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}

# leaf pins inside the lane on the net of one of its ports
proc lane_side_pins {lane pin direction} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || [sta::pin_direction $other] ne $direction} continue
    if {[lane_of [sta::get_full_name $other]] ne $lane} continue
    lappend found $other
  }
  $pins finish
  return $found
}

set budget_sdc [expr {[info exists ::env(FLAT_LANE_SDC)] && $::env(FLAT_LANE_SDC) ne "" ? $::env(FLAT_LANE_SDC) : "constraints/cabac_lane.$flat_mode.sdc"}]
set budgets [read_budgets $budget_sdc]
set output_budget 0.0
set hold_uncertainty 8.0
set budget_text "lane hold budgets from $budget_sdc: [join [lmap {name value} $budgets { string cat "$name $value" }] {, }] ps; outputs $output_budget ps\n"
append budget_text "inputs: earliest arrival at a first load, budget and what is left over it (ps from the lane's register mean)\n"
append budget_text "outputs: what the top's capture asks after the lane's own requirement, the budget, and the flat hold slack\n"
append budget_text [format "%-20s %-6s %-4s %9s %9s %9s  %s\n" lane group side arrival budget left "at"]

foreach lane $lanes {
  lassign $lane lane_name lane_instance
  if {![dict exists $lane_means $lane_name]} continue
  set mean [dict get $lane_means $lane_name]
  set index [lsearch -exact $lane_names $lane_name]
  array unset earliest_in
  array unset worst_out
  set pins [$lane_instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin port_name]
    set group [port_group $port]
    if {$group eq "clock"} continue
    if {[sta::pin_direction $pin] eq "input"} {
      foreach load [lane_side_pins $lane_name $pin input] {
        set time [earliest $load]
        if {$time eq ""} continue
        set time [expr {$time - $mean}]
        if {![info exists earliest_in($group)] || $time < [lindex $earliest_in($group) 0]} {
          set earliest_in($group) [list $time [sta::get_full_name $load]]
        }
      }
    } elseif {[sta::pin_direction $pin] eq "output"} {
      foreach driver [lane_side_pins $lane_name $pin output] {
        set time [earliest $driver]
        if {$time eq ""} continue
        set ends [sta::find_timing_paths -through $driver -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} continue
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        # what the top's capture asks beyond the lane's least output delay
        set beyond [expr {($time - $mean) - $slack - $hold_uncertainty + $output_budget}]
        if {![info exists worst_out($group)] || $slack < [lindex $worst_out($group) 0]} {
          set worst_out($group) [list $slack $beyond $port]
        }
      }
    }
  }
  $pins finish

  foreach group {west ring scan stream init control east} {
    if {[info exists earliest_in($group)]} {
      lassign $earliest_in($group) time load
      set budget [dict get $budgets $group]
      append budget_text [format "%-20s %-6s %-4s %9s %9s %9s  %s\n" $lane_name $group in [ps $time] $budget [ps [expr {$time - $budget}]] $load]
      figure budget_${group}_$index [ps [expr {$time - $budget}]]
      if {$budget > 0 && $time < $budget} {
        miss "$lane_name $group inputs reach $load [ps $time] ps after the lane's mean, before its budget of $budget ps"
      }
    }
    if {[info exists worst_out($group)]} {
      lassign $worst_out($group) slack beyond port
      append budget_text [format "%-20s %-6s %-4s %9s %9s %9s  %s\n" $lane_name $group out [ps $beyond] $output_budget [ps $slack] $port]
      if {$slack < 0} { miss "$lane_name $group output $port misses the top's capture by [ps [expr {-$slack}]] ps" }
    }
  }
}
write_text $out_dir/budgets.rpt $budget_text
puts -nonewline $budget_text
