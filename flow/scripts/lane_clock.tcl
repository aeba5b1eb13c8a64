# lanes onto the mean arrival of the top's registers
# The tree builder balances a lane's pin against the latest register of the lane's view, which left
# the lanes' registers 55 to 75 ps ahead of the top's at the slow corner. Each lane's clock pin gets
# buffers until its registers stand near LANE_CLOCK_AIM_PS after the top's mean at the slow corner,
# the lane's own mean coming from its views. The step runs after the tree with placement parasitics.
# It ran again after global routing until trials top_e1 and top_e2, where global routing's
# parasitics read every lane 21 to 25 ps earlier than the extracted ones after detailed routing, so
# that it gave every lane's last buffer the slowest size.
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

# The last buffer of a lane's chain, and the one before it where there is one, take the pair of
# sizes that brings the lane's registers nearest the aim; the result is the lane's offset less the aim.
proc size_lane_buffers {buffers cells pin target insertion aim parasitics} {
  set tail [lrange $buffers end-1 end]
  set choices [list {}]
  foreach buffer $tail {
    set longer {}
    foreach choice $choices {
      foreach cell $cells { lappend longer [linsert $choice end $cell] }
    }
    set choices $longer
  }
  set best ""
  set best_miss inf
  foreach choice $choices {
    foreach buffer $tail cell $choice { replace_cell $buffer $cell }
    estimate_parasitics $parasitics
    set miss [expr {-[lane_clock_gap $pin $target $insertion] - $aim}]
    if {abs($miss) < abs($best_miss)} {
      set best $choice
      set best_miss $miss
    }
  }
  foreach buffer $tail cell $best { replace_cell $buffer $cell }
  estimate_parasitics $parasitics
  return $best_miss
}

proc balance_lane_clocks {parasitics} {
  set insertion [read_lane_insertion $::env(LANE_CLOCK_FILE)]
  set cells $::env(LANE_CLOCK_DELAY_CELLS)
  set aim [expr {[info exists ::env(LANE_CLOCK_AIM_PS)] ? $::env(LANE_CLOCK_AIM_PS) : 0.0}]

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
    set miss [expr {-[lane_clock_gap $pin $target $insertion] - $aim}]
    if {[llength $buffers]} { set miss [size_lane_buffers $buffers $cells $pin $target $insertion $aim $parasitics] }

    # A lane more than 5 ps before its aim gets another buffer, and the last two take the sizes that
    # bring it nearest. One buffer is about 30 ps, so sizing the last one alone left gaps: in trial
    # top_e3 lanes 1 and 2 stood 7 ps before the aim with one BUFx2, and lost again a second buffer
    # that left them 10 ps or more past it. The routed trim can delay a lane only by the RVT flavor,
    # about 13 ps at SS and 4 ps at FF (trial top_e2).
    while {$step < 8 && $miss <= -5.0} {
      # The tool appends a number to the name that it is given.
      set inserted [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
        -buffer_name clkdelay_${name}_$step]
      lappend buffers [get_full_name $inserted]
      incr step
      set miss [size_lane_buffers $buffers $cells $pin $target $insertion $aim $parasitics]
    }

    # A lane 10 ps or more after its aim with every size loses its last buffer, down to one.
    while {[llength $buffers] > 1 && $miss >= 10.0} {
      set last [lindex $buffers end]
      remove_buffers [get_cells $last]
      set buffers [lrange $buffers 0 end-1]
      estimate_parasitics $parasitics
      set fewer [expr {-[lane_clock_gap $pin $target $insertion] - $aim}]
      if {[llength $buffers]} { set fewer [size_lane_buffers $buffers $cells $pin $target $insertion $aim $parasitics] }
      set miss $fewer
    }
    puts [format "clock: %s registers %.1f ps from the top's mean of %.1f with %d buffers (%s parasitics)" \
      $lane [expr {-[lane_clock_gap $pin $target $insertion]}] $target [llength $buffers] $parasitics]
  }
}
