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

proc input_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { return $clock }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# nets above a buffer's input, through buffers only
proc feed_chain {inst depth} {
  set chain {}
  set net [[input_net $inst] getNet]
  while {[llength $chain] < $depth && $net ne "NULL"} {
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[input_net [$driver getInst]] getNet]
  }
  return $chain
}

proc clock_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[input_net [$driver getInst]] getNet]
  }
}

proc register_sink {iterm} {
  return [expr {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc pin_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set memory_pins {}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name term_name net_name
  dict lappend memory_pins [list $inst_name $net_name] $term_name
}
set count 0
set ::memory_buffers {}
dict for {key terms} $memory_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $terms 0]] getAvgXY] found x y
  # a memory's own clock gate is placed at the memory's clock pin
  set gated {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend gated $iterm }
    }
    lassign [[lindex $gated 0] getAvgXY] found x y
  }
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

  # The gate takes the place of the memory's buffer. The wrapper's smallest gate gave the memory clock
  # pins a slew of 290 ps at SS, so the gate takes the size of MEMORY_GATE_CELL.
  if {[llength $gated]} {
    [$inst findITerm CLK] connect $parent
    if {[info exists ::env(MEMORY_GATE_CELL)]} { $inst swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)] }
    set pins [lmap iterm $gated {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    $inst setLocation $x $y
    lappend ::memory_buffers [list $inst_name $pins]
    puts "clock: gate $inst_name of [join $pins ,] beside [$leaf_buffer getName] at [format %.1f [expr {$best_distance / 1000.0}]] um"
    continue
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
  lappend ::memory_buffers [list $name [lmap term_name $terms {string cat [$inst getName] / $term_name}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
  puts "clock: $inst_name [join $terms ,] on $name, beside [$leaf_buffer getName] at [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# registers far from their leaf buffer
# The tree builder put a ring wrap register of the lane 0/1 channel on a leaf 60 um south, whose wire
# then broke the clock slew limit at its far end, and the channel's spare flops joined that leaf
# (run r12). Such a register moves to the leaf of the same root whose buffer is nearest, when that
# buffer is at most half as far, and otherwise gets a leaf buffer beside it. A leaf buffer made here
# takes at most STRAY_SINK_MAX registers, since one took 84 of the fabric clock's registers and read
# 74 ps of clock slew at TT against 60 (top run r16).
if {[info exists ::env(STRAY_SINK_UM)]} {
  set reach [expr {int($::env(STRAY_SINK_UM) * 1000)}]
  set stray_limit $::env(STRAY_SINK_MAX)
  set stray_load [dict create]
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] { if {[register_sink $iterm]} { incr registers } }
    if {$registers} { dict lappend drivers [[clock_root $net] getName] $net }
  }
  set moved 0
  set stray 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![register_sink $clock] || [$clock getNet] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set leaf [$clock getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $reach} continue
    set root [[clock_root $leaf] getName]
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach net [dict get $drivers $root] {
      if {[dict exists $stray_load $net] && [dict get $stray_load $net] >= $stray_limit} continue
      lassign [[[net_driver $net] getInst] getLocation] nx ny
      set d [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$d < $best_distance} { set best $net; set best_distance $d }
    }
    if {$best eq ""} {
      # no leaf near: a leaf buffer of its own beside it, fed from its old leaf's parent
      set name clkbuf_stray_$stray
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
      set best [odb::dbNet_create $block ${name}_net]
      $best setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [[input_net [$driver getInst]] getNet] }
        if {[$iterm isOutputSignal]} { $iterm connect $best }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict lappend drivers $root $best
      dict set stray_load $best 0
      set best_distance 0
      incr stray
    }
    if {[dict exists $stray_load $best]} { dict incr stray_load $best }
    $clock connect $best
    incr moved
    puts "clock: [$inst getName] from [$leaf getName], [format %.1f [expr {$distance / 1000.0}]] um, to [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um"
  }
  puts "clock: $moved registers moved to a nearer leaf, $stray of them onto leaf buffers of their own"
}

# spare flops onto the leaf of the nearest working register
foreach pin $::spare_clock_pins {
  lassign $pin inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves $net_name] {
    # With SPARE_LEAF_DRIVER, the nearest leaf buffer decides: the nearest register's leaf can end
    # on a long wire (spare_18 in run r12, 12 um from its register and 60 um from that leaf's buffer).
    if {[info exists ::env(SPARE_LEAF_DRIVER)]} {
      set driver [net_driver $leaf]
      if {$driver eq ""} continue
      lassign [[$driver getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
      continue
    }
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no leaf of $net_name for $inst_name" }
  [$inst findITerm CLK] connect $best
  puts "clock: $inst_name on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest [expr {[info exists ::env(SPARE_LEAF_DRIVER)] ? {leaf buffer} : {register}}]"
}

# constraints again, with port budgets from the built tree
# The parasitics come first, because the budgets are taken from the mean clock arrival when the file is read.
estimate_parasitics -placement
set ::clock_tree_built 1
if {[info exists ::env(INPUT_HOLD_MARGIN_PS)]} { set ::input_hold_margin $::env(INPUT_HOLD_MARGIN_PS) }
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

puts "clock: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# registers that the tree reaches late
# The ring wrap registers stand under lane 0, and the tree reached them from branch buffers in the
# channel above the lane over long wires, 45 ps after the mean of all registers at placement and
# 90 ps at sign-off (run r10). Each branch buffer drives its leaves through a buffer at their far end
# (LATE_BRANCH_CELL), and the branch buffers take their input from the level of the tree that brings
# the registers' mean nearest LATE_SINKS_AIM_PS from the mean of all, at placement.
source [file join [file dirname [info script]] lane_clock.tcl]
if {[info exists ::env(LATE_SINKS)]} {
  proc sinks_mean {pattern} {
    set total 0.0
    set count 0
    foreach pin [get_pins $pattern/CLK] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    return [expr {$total / $count}]
  }

  # branch buffers two levels above the registers, with the chain of nets above each
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match $::env(LATE_SINKS) [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [net_driver [$clock getNet]]
    if {$leaf eq ""} continue
    set leaf_input [input_net [$leaf getInst]]
    set branch [net_driver [$leaf_input getNet]]
    if {$branch eq "" || [dict exists $branches [[$branch getInst] getName]]} continue
    set chain {}
    set net [[input_net [$branch getInst]] getNet]
    while {[llength $chain] < 4 && $net ne "NULL"} {
      lappend chain $net
      set driver [net_driver $net]
      if {$driver eq "" || [input_net [$driver getInst]] eq ""} break
      set net [[input_net [$driver getInst]] getNet]
    }
    dict set branches [[$branch getInst] getName] $chain
  }

  # a buffer at the far end of each branch's wire
  # In run r17 each branch buffer drove its five or six leaves over 150 to 170 um of wire, mostly M4,
  # that went from the channel above lane 0 to the row of registers below it: 4.3 kOhm and 28 fF on
  # one of them, where placement parasitics count about half that resistance. The wire cost 71 ps at
  # FF at sign-off, and its 213 ps slew slowed the leaf buffers by another 17 ps. A buffer at the
  # centroid of the leaves now takes them, so that the long wire ends at one input.
  if {[info exists ::env(LATE_BRANCH_CELL)]} {
    set count 0
    foreach name [lsort [dict keys $branches]] {
      set output ""
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
      }
      set pins {}
      set x 0.0
      set y 0.0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set x [expr {$x / [llength $pins] / 1000.0}]
      set y [expr {$y / [llength $pins] / 1000.0}]
      # The tool appends a number to the name that it is given.
      set inserted [insert_buffer -buffer_cell $::env(LATE_BRANCH_CELL) -load_pins $pins \
        -location [list $x $y] -buffer_name clklate_$count]
      puts [format "clock: %s drives %d leaves through %s at (%.1f, %.1f)" $name [llength $pins] \
        [get_full_name $inserted] $x $y]
      incr count
    }
  }

  # The aim lies before the mean because routed wires reach these registers later than placement
  # parasitics say: run r17 read their mean 38 ps after the mean of all with the flow's extraction
  # and 0 ps with placement parasitics, and run r10 45 ps against 90.
  set aim [expr {[info exists ::env(LATE_SINKS_AIM_PS)] ? $::env(LATE_SINKS_AIM_PS) : 0.0}]
  estimate_parasitics -placement
  set best_level 0
  set best_offset [expr {[sinks_mean $::env(LATE_SINKS)] - [mean_register_arrival clk_core]}]
  set best_gap [expr {abs($best_offset - $aim)}]
  puts [format "clock: %s %+.1f ps from the mean with the tree as built (aim %+.1f ps)" $::env(LATE_SINKS) \
    $best_offset $aim]
  for {set level 1} {$level < 4} {incr level} {
    dict for {name chain} $branches {
      if {$level < [llength $chain]} {
        [input_net [$block findInst $name]] connect [lindex $chain $level]
      }
    }
    estimate_parasitics -placement
    set offset [expr {[sinks_mean $::env(LATE_SINKS)] - [mean_register_arrival clk_core]}]
    puts [format "clock: %s %+.1f ps from the mean with branches %d levels up" $::env(LATE_SINKS) $offset $level]
    if {abs($offset - $aim) < $best_gap} {
      set best_level $level
      set best_gap [expr {abs($offset - $aim)}]
    }
  }
  dict for {name chain} $branches {
    [input_net [$block findInst $name]] connect [lindex $chain [expr {min($best_level, [llength $chain] - 1)}]]
  }
  estimate_parasitics -placement
  puts "clock: [dict size $branches] branch buffers of $::env(LATE_SINKS) take their input $best_level levels up"
}

# memory clocks onto the mean
# The even table's buffer stood 32 um from its leaf's parent net, and its SRAM was clocked late
# enough that hold repair put about 900 buffers on the SRAM's inputs (run r12). Each memory buffer
# takes its input from the level of the tree above it that brings its pins nearest the mean.
if {[info exists ::env(MEMORY_CLOCK_BALANCE)]} {
  foreach entry $::memory_buffers {
    lassign $entry name pins
    set buffer [$block findInst $name]
    set chain [feed_chain $buffer 4]
    set target [mean_register_arrival clk_core]
    set best_level 0
    set best_gap inf
    for {set level 0} {$level < [llength $chain]} {incr level} {
      [input_net $buffer] connect [lindex $chain $level]
      estimate_parasitics -placement
      set gap [expr {[pin_mean $pins] - $target}]
      puts [format "clock: %s %.1f ps from the mean fed %d levels up" $name $gap $level]
      if {abs($gap) < abs($best_gap)} { set best_level $level; set best_gap $gap }
    }
    [input_net $buffer] connect [lindex $chain $best_level]
    estimate_parasitics -placement
    puts [format "clock: %s fed %d levels up, %.1f ps from the mean" $name $best_level $best_gap]
  }
}

# late leaves
# A leaf whose registers arrive more than LATE_LEAF_PS after the mean takes its input one level up
# when that brings it nearer the mean. In run r12's clean rebuild a core link leaf was 0.04 ps over
# the port skew limit at sign-off.
if {[info exists ::env(LATE_LEAF_PS)]} {
  set target [mean_register_arrival clk_core]
  set late {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[register_sink $iterm]} { lappend pins "[[$iterm getInst] getName]/CLK" }
    }
    if {![llength $pins]} continue
    if {[lsearch [get_full_name [get_property [get_pins [lindex $pins 0]] clocks]] clk_core] < 0} continue
    set gap [expr {[pin_mean $pins] - $target}]
    if {$gap > $::env(LATE_LEAF_PS)} { lappend late [list $net $pins $gap] }
  }
  foreach entry $late {
    lassign $entry net pins gap
    set leaf_buffer [[net_driver $net] getInst]
    set chain [feed_chain $leaf_buffer 2]
    if {[llength $chain] < 2} continue
    [input_net $leaf_buffer] connect [lindex $chain 1]
    estimate_parasitics -placement
    set new_gap [expr {[pin_mean $pins] - $target}]
    if {abs($new_gap) < abs($gap)} {
      puts [format "clock: %s %.1f ps after the mean, %.1f ps fed one level up" [$net getName] $gap $new_gap]
    } else {
      [input_net $leaf_buffer] connect [lindex $chain 0]
      estimate_parasitics -placement
      puts [format "clock: %s %.1f ps after the mean, kept (%.1f ps one level up)" [$net getName] $gap $new_gap]
    }
  }
  puts "clock: [llength $late] leaves over $::env(LATE_LEAF_PS) ps after the mean"
}

# early gated branches
# The tree builder left the top's gated branches 60 to 130 ps ahead of its register trunk at FF
# (release 1.1), and the short paths from them into the trunk and the table SRAMs took most of the
# top's hold buffers. A gate whose registers arrive more than GATE_EARLY_PS before its clock's mean
# gets buffers ahead of its clock pin while each brings them nearer the mean, and while the paths
# that its registers launch keep GATE_SETUP_PS of setup slack.
if {[info exists ::env(GATE_EARLY_PS)]} {
  estimate_parasitics -placement
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pins {}
    foreach leaf [clock_leaves [$gated getName]] {
      foreach iterm [$leaf getITerms] {
        if {[register_sink $iterm]} { lappend pins "[[$iterm getInst] getName]/CLK" }
      }
    }
    if {![llength $pins]} continue
    set name [$inst getName]
    set clock [lindex [get_full_name [get_property [get_pins $name/CLK] clocks]] 0]
    set gap [expr {[pin_mean $pins] - [mean_register_arrival $clock]}]
    set added 0
    while {$gap < -$::env(GATE_EARLY_PS) && $added < 6} {
      lassign [$inst getLocation] x y
      set inserted [insert_buffer -buffer_cell $::env(EARLY_LEAF_CELL) -load_pins [get_pins $name/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkgate_$count]
      estimate_parasitics -placement
      set moved [expr {[pin_mean $pins] - [mean_register_arrival $clock]}]
      set launched [sta::find_timing_paths -from [lmap pin $pins { get_pins $pin }] -path_delay max -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $launched] ? [sta::time_sta_ui [[lindex $launched 0] slack]] : inf}]
      if {abs($moved) >= abs($gap) || $slack < $::env(GATE_SETUP_PS)} {
        # taken out by hand, since remove_buffers can strip more than the one buffer
        set buffer [$block findInst [get_full_name $inserted]]
        set feed [[input_net $buffer] getNet]
        set fed [[$inst findITerm CLK] getNet]
        [$inst findITerm CLK] connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $fed
        estimate_parasitics -placement
        puts [format "clock: %s kept at %.1f ps from the mean of %s (next buffer: %.1f ps, setup %.1f ps)" $name $gap $clock $moved $slack]
        break
      }
      set gap $moved
      incr added
      incr count
    }
    puts [format "clock: %s registers %.1f ps from the mean of %s with %d buffers ahead of the gate" $name $gap $clock $added]
  }
}

# early leaves
# With the lanes of the delay-cell flow, the stream input's skid register arrived 63 ps before the
# mean at sign-off and broke the port skew limit at SS (clean run 11). A leaf whose registers arrive
# more than EARLY_LEAF_PS before the mean gets a buffer ahead of its leaf buffer, which is always
# less than twice that.
if {[info exists ::env(EARLY_LEAF_PS)]} {
  set target [mean_register_arrival clk_core]
  set early {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[register_sink $iterm]} { lappend pins "[[$iterm getInst] getName]/CLK" }
    }
    if {![llength $pins]} continue
    if {[lsearch [get_full_name [get_property [get_pins [lindex $pins 0]] clocks]] clk_core] < 0} continue
    set gap [expr {[pin_mean $pins] - $target}]
    if {$gap < -$::env(EARLY_LEAF_PS)} { lappend early [list $net $pins $gap] }
  }
  set count 0
  foreach entry $early {
    lassign $entry net pins gap
    set leaf_buffer [[net_driver $net] getInst]
    lassign [$leaf_buffer getLocation] x y
    set inserted [insert_buffer -buffer_cell $::env(EARLY_LEAF_CELL) -load_pins [get_pins [$leaf_buffer getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkearly_$count]
    estimate_parasitics -placement
    set moved [expr {[pin_mean $pins] - $target}]
    puts [format "clock: %s %.1f ps before the mean, %.1f ps with %s" [$net getName] [expr {-$gap}] [expr {-$moved}] [get_full_name $inserted]]
    incr count
  }
  puts "clock: $count leaves over $::env(EARLY_LEAF_PS) ps before the mean, each with a buffer ahead"
}

if {[info exists ::env(LANE_CLOCK_FILE)]} {
  balance_lane_clocks -placement
}

# chains again, a clock leaf at a time
# Stitched by place before the tree, three links in four joined flops on different leaves, and hold
# repair gave them about 1,000 buffers a lane. The bands and the walk now follow the leaves.
if {[info exists ::env(SCAN_BY_LEAF)]} {
  set ::scan_by_leaf 1
  source [file join [file dirname [info script]] scan_stitch.tcl]
  detailed_placement
  estimate_parasitics -placement
}

# repair from the tree on
# The hold margin covers the loss from this repair to sign-off and the hold that a level loses in
# flat timing (doc/specification.rst, section Hold margins).
set hold_margin [expr {[info exists ::env(HOLD_REPAIR_MARGIN)] ? $::env(HOLD_REPAIR_MARGIN) : 20}]

# delay cells inside the level
# The platform's bar on *xp* cells also bars its delay cells, and hold chains of BUFx2 took about
# 11% of the lane's cell area. HB4xp67 gives 2.6 times the delay of BUFx2 for 1.4 times its area.
# Paths from and to the ports are left to BUFx2: on a ring input with its 70% budget one HB4xp67
# cost 102 ps at the slow corner, and the lane's setup ended 3.1 ps short at sign-off. The
# exceptions are the session's own, and the lane's constraints hold none of their own.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  repair_timing_helper -setup -setup_margin 15
  set_false_path -hold -from [all_inputs -no_clocks]
  set_false_path -hold -to [all_outputs]
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing_helper -hold -setup_margin 15 -hold_margin $hold_margin
  set_dont_use $::env(HOLD_DELAY_CELLS)
  unset_path_exceptions -hold -from [all_inputs -no_clocks]
  unset_path_exceptions -hold -to [all_outputs]
}

repair_timing_helper -setup_margin 15 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "clock: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
