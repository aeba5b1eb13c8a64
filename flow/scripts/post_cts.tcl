# memory clock pins onto the register tree
# A memory clock pin loads 25 fF, as much as fifty flops, so each memory gets a buffer of its own beside
# the nearest leaf buffer of its clock, fed from that leaf's parent net.
proc clock_leaves {net_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # Buffers of any name: the tree builder's repair of long clock wires names its buffers wire<n>.
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set block [ord::get_db_block]
set memory_pins {}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name term_name net_name
  dict lappend memory_pins [list $inst_name $net_name] $term_name
}
set count 0
dict for {key terms} $memory_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $terms 0]] getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves $net_name] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $net_name for $inst_name" }

  set leaf_buffer [$best getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
  }
  set name clkbuf_memory_$count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach term_name $terms { [$inst findITerm $term_name] connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
  puts "clock: $inst_name [join $terms ,] on $name, beside [$leaf_buffer getName] at [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# constraints again, with port budgets from the built tree
# The parasitics come first, because the budgets are taken from the mean clock arrival when the file is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

puts "clock: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# lanes onto the mean arrival of the top's registers
# The tree builder balances a lane's pin against the latest register of the lane's view, which left
# the lanes' registers 55 to 75 ps ahead of the top's at the slow corner. Each lane's clock pin gets
# buffers until its registers are within 10 ps of the top's mean, the lane's own mean coming from
# its views.
if {[info exists ::env(LANE_CLOCK_FILE)]} {
  set channel [open $::env(LANE_CLOCK_FILE)]
  set lane_insertion [string trim [read $channel]]
  close $channel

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

  set target [mean_register_arrival clk_core]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_lane"} continue
    set lane [string map {\\ {}} [$inst getName]]
    set pin [get_pins $lane/clk_core]
    set name [string map {[ _ ] {} . _} $lane]
    for {set step 0} {$step < 8} {incr step} {
      set gap [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
      if {$gap < 10.0} break
      lassign [[$inst findITerm clk_core] getAvgXY] found x y
      set inserted [insert_buffer -buffer_cell [lindex $::env(LANE_CLOCK_DELAY_CELLS) 0] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_${name}_$step]
      set last [get_full_name $inserted]
      estimate_parasitics -placement
    }

    # The last buffer takes the size that leaves the smallest gap, since one buffer is about 30 ps.
    if {$step > 0} {
      set best ""
      set best_gap inf
      foreach cell $::env(LANE_CLOCK_DELAY_CELLS) {
        replace_cell $last $cell
        estimate_parasitics -placement
        set gap [expr {abs($target - [get_property $pin arrival_max_rise] - $lane_insertion)}]
        if {$gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      replace_cell $last $best
      estimate_parasitics -placement
    }
    puts [format "clock: %s registers %.1f ps from the top's mean of %.1f after %d buffers" \
      $lane [expr {[get_property $pin arrival_max_rise] + $lane_insertion - $target}] $target $step]
  }
}

# repair from the tree on
# Hold gets a margin because the lane's hold reads 4 to 6 ps worse in flat timing than alone.
repair_timing_helper -setup_margin 5 -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "clock: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
