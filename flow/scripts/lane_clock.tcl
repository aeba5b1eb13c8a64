# lanes onto the mean arrival of the top's registers
# The tree builder balances a lane's pin against the latest register of the lane's view, which left
# the lanes' registers 55 to 75 ps ahead of the top's at the slow corner. Each lane's clock pin gets
# buffers until its registers are within 10 ps of the top's mean, the lane's own mean coming from
# its views. The step runs after the tree with placement parasitics and again after global routing,
# whose parasitics moved two lanes from 5 to 26 ps off in run r10.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch [get_full_name [get_property $pin clocks]] $clock] < 0} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The lane's views give its mean register arrival for a list of slews at its clock port
# (flow/scripts/views.tcl); the gap takes it at the slew that the top delivers, by linear interpolation
# between the two nearest entries, or from the last two past either end.
proc read_lane_insertion {file} {
  set channel [open $file]
  set table {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
      error "lane clock: unread line in $file: $line"
    }
    lappend table $line
  }
  close $channel
  if {[llength $table] < 2} { error "lane clock: $file gives fewer than two slews" }
  return [lsort -real -index 0 $table]
}

proc lane_insertion {table slew} {
  set index 0
  while {$index < [llength $table] - 2 && $slew > [lindex $table $index+1 0]} { incr index }
  lassign [lindex $table $index] low_slew low
  lassign [lindex $table $index+1] high_slew high
  return [expr {$low + ($high - $low) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
}

proc lane_clock_gap {pin target table} {
  set slew [get_property $pin slew_max_rise]
  return [expr {$target - [get_property $pin arrival_max_rise] - [lane_insertion $table $slew]}]
}

# After global routing only the size of each lane's last buffer changes, since a buffer inserted or
# removed there left the parasitics inconsistent (EST-0104).
proc resize_lane_clocks {} {
  set insertion [read_lane_insertion $::env(LANE_CLOCK_FILE)]

  estimate_parasitics -global_routing
  set target [mean_register_arrival clk_core]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_lane"} continue
    set lane [string map {\\ {}} [$inst getName]]
    set pin [get_pins $lane/clk_core]
    set name [string map {[ _ ] {} . _} $lane]
    set buffers {}
    foreach cell [get_cells -quiet clkdelay_${name}_*] {
      lappend buffers [get_full_name $cell]
    }
    if {![llength $buffers]} continue
    set last [lindex [lsort -dictionary $buffers] end]
    set best [get_property [get_cells $last] ref_name]
    set best_gap [expr {abs([lane_clock_gap $pin $target $insertion])}]
    foreach cell $::env(LANE_CLOCK_DELAY_CELLS) {
      replace_cell $last $cell
      estimate_parasitics -global_routing
      set gap [expr {abs([lane_clock_gap $pin $target $insertion])}]
      if {$gap < $best_gap - 1.0} {
        set best $cell
        set best_gap $gap
      }
    }
    replace_cell $last $best
    estimate_parasitics -global_routing
    puts [format "clock: %s registers %.1f ps from the top's mean of %.1f, last buffer %s (global routing parasitics)" \
      $lane [expr {-[lane_clock_gap $pin $target $insertion]}] $target $best]
  }
}

proc balance_lane_clocks {parasitics} {
  set insertion [read_lane_insertion $::env(LANE_CLOCK_FILE)]
  set cells $::env(LANE_CLOCK_DELAY_CELLS)

  estimate_parasitics $parasitics
  set target [mean_register_arrival clk_core]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_lane"} continue
    set lane [string map {\\ {}} [$inst getName]]
    set pin [get_pins $lane/clk_core]
    set name [string map {[ _ ] {} . _} $lane]
    lassign [[$inst findITerm clk_core] getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

    # buffers of earlier runs of this step, the last one inserted nearest the pin
    set buffers {}
    foreach cell [get_cells -quiet clkdelay_${name}_*] {
      lappend buffers [get_full_name $cell]
    }
    set buffers [lsort -dictionary $buffers]
    set step [llength $buffers]
    while {$step < 8 && [lane_clock_gap $pin $target $insertion] >= 10.0} {
      # The tool appends a number to the name that it is given.
      set inserted [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
        -buffer_name clkdelay_${name}_$step]
      lappend buffers [get_full_name $inserted]
      incr step
      estimate_parasitics $parasitics
    }

    # A lane that is late loses its last buffer while that brings it nearer.
    while {[llength $buffers] > 0 && [lane_clock_gap $pin $target $insertion] <= -10.0} {
      set last [lindex $buffers end]
      replace_cell $last [lindex $cells 1]
      estimate_parasitics $parasitics
      if {[lane_clock_gap $pin $target $insertion] > -10.0} break
      remove_buffers [get_cells $last]
      set buffers [lrange $buffers 0 end-1]
      estimate_parasitics $parasitics
    }

    # The last buffer takes the size that leaves the smallest gap, since one buffer is about 30 ps.
    if {[llength $buffers] > 0} {
      set last [lindex $buffers end]
      set best ""
      set best_gap inf
      foreach cell $cells {
        replace_cell $last $cell
        estimate_parasitics $parasitics
        set gap [expr {abs([lane_clock_gap $pin $target $insertion])}]
        if {$gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      replace_cell $last $best
      estimate_parasitics $parasitics
    }
    puts [format "clock: %s registers %.1f ps from the top's mean of %.1f with %d buffers (%s parasitics)" \
      $lane [expr {-[lane_clock_gap $pin $target $insertion]}] $target [llength $buffers] $parasitics]
  }
}
