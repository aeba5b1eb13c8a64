proc plain {name} {
  return [string map {\\ ""} $name]
}

set ::layer_by_number [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set ::layer_by_number [$layer getNumber] $layer
}

proc wire_shapes {net wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$point getX] [$point getY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # Patches are no path shapes. The router writes each as a path of its own, a point and then the
  # rectangle relative to it, so anything else stops the script.
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 0x0e} continue
    if {$index < 3 || ([$wire getOpcode [expr {$index - 3}]] & 0x1f) != 0x00
        || ([$wire getOpcode [expr {$index - 2}]] & 0x1f) != 0x04
        || ([$wire getOpcode [expr {$index - 1}]] & 0x1f) != 0x05} {
      error "eco: patch of net [$net getName] is not written as a point and a rectangle"
    }
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lappend shapes [list box [dict get $::layer_by_number [$wire getData [expr {$index - 3}]]] \
      [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
  }
  return $shapes
}

# The clock tree's trunk nets carry a non-default rule with double spacing, which a held special
# wire loses, so a rerouted wire could run beside a trunk on the next track (run a1_r5: three wires of
# 16 to 29 um on M5, 1.3 to 2.0 fF more on the trunk). With ECO_CLOCK_GUARD set to 1 (as the A1 ECO
# sets it, and never for A0's routing ECO stage), such a net's held wires on M4 and above that run longer
# than 2 um are held wider by the rule's extra spacing on every side. The held shapes are set aside
# once the router ends, so the wires themselves do not change.
#
# Clock nets that the tree's later steps made carry no rule. In clean run 16 an ECO wire ran on the
# next M5 track beside clknet_1_1_0_clk_core, the branch to lane 3's clock, for 33 um, and another on
# its other side for 11 um: 3.3 fF more, lane 3 clocked 5.9 ps later, and hold missed by 0.3 ps at FF
# at an input that the lane's view budgets. Guarding every clock net on M4 and above by one or two free
# tracks left two routing errors after eight repair passes (trials a1_k1 and a1_k2), since the east
# column's register tree is dense there. So the guard also holds the nets from the clock port to each
# lane's clock pin, whatever their rule, with ECO_LANE_CLOCK_TRACKS free tracks on each side (2 unless
# set): their arrival at the lanes is what the lanes' budgets, offsets and port skew count from.
proc lane_clock_nets {} {
  if {[info exists ::lane_clock_nets]} { return $::lane_clock_nets }
  set ::lane_clock_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_lane"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk_core"} continue
      set net [$iterm getNet]
      # back through the buffers and gates that drive each net, to the port
      for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        dict set ::lane_clock_nets [$net getName] 1
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} break
        set next NULL
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set next [$input getNet]; break
          }
        }
        set net $next
      }
    }
  }
  if {[dict size $::lane_clock_nets] == 0} { error "eco: no clock net reaches a lane" }
  puts "eco: [dict size $::lane_clock_nets] nets clock the lanes, guarded by ${::lane_clock_tracks} free tracks"
  return $::lane_clock_nets
}

proc guard_box {net layer x_low y_low x_high y_high} {
  set box [list $layer $x_low $y_low $x_high $y_high]
  if {![info exists ::env(ECO_CLOCK_GUARD)] || $::env(ECO_CLOCK_GUARD) ne "1"} { return $box }
  if {[$layer getType] ne "ROUTING"} { return $box }
  if {[$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer M4] getRoutingLevel]} { return $box }
  if {max($x_high - $x_low, $y_high - $y_low) <= 2 * [[ord::get_db_block] getDefUnits]} { return $box }
  set ::lane_clock_tracks [expr {[info exists ::env(ECO_LANE_CLOCK_TRACKS)] ? $::env(ECO_LANE_CLOCK_TRACKS) : 2}]
  set extra 0
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}] }
  }
  if {[dict exists [lane_clock_nets] [$net getName]]} {
    # a box grown by k pitches less the spacing leaves k tracks beside it without a legal wire
    set extra [expr {max($extra, $::lane_clock_tracks * [$layer getPitch] - [$layer getSpacing])}]
  }
  if {$extra <= 0} { return $box }
  return [list $layer [expr {$x_low - $extra}] [expr {$y_low - $extra}] [expr {$x_high + $extra}] [expr {$y_high + $extra}]]
}

# Every net but those routed is held as special wiring for the router, with the exact shapes of its
# wires, while its own wire and guides are set aside. The router clears the wires of special nets, so
# the wire is detached until routing ends. With a window, only the shapes that reach into it are held.
proc hold_nets {regular {window {}}} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $regular [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $net $wire] {
        if {[llength $window] && ![overlap [lrange $shape end-3 end] $window]} continue
        if {[lindex $shape 0] eq "via"} {
          odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
        } else {
          odb::dbSBox_create $swire {*}[guard_box $net {*}[lrange $shape 1 5]] NONE
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $guides $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net guides wire
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}

proc overlap {first second} {
  lassign $first a_left a_bottom a_right a_top
  lassign $second b_left b_bottom b_right b_top
  return [expr {$a_left <= $b_right && $b_left <= $a_right && $a_bottom <= $b_top && $b_bottom <= $a_top}]
}

proc route_args {report} {
  set args [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

# The access points mix cells with and without an entry, and the router then stops in its
# write-back (dbITerm::setAccessPoint). They are cleared before each pass, and the router finds
# every one again.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# A session routes once, because the router reads the database only at its first pass.
proc route_pass {regular report {window {}}} {
  clear_access_points
  set held [hold_nets $regular $window]
  puts "eco: [dict size $regular] nets routed, [llength $held] held"
  detailed_route {*}[route_args $report]
  release_nets $held
}

proc router_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc check_wires {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [plain [$net getName]] }
  }
  if {[llength $unrouted]} { error "eco: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]" }
}

# a net by its name as the router's reports print it, without the database's escapes: the tree
# builder names a leaf net after a clock with a module path, as clknet_leaf_10_u_fabric_link\/copy_clk
proc net_by_plain_name {name} {
  if {![info exists ::plain_nets]} {
    set ::plain_nets [dict create]
    foreach net [[ord::get_db_block] getNets] { dict set ::plain_nets [plain [$net getName]] $net }
  }
  if {[dict exists $::plain_nets $name]} { return [dict get $::plain_nets $name] }
  return NULL
}

proc read_net_list {path} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] { set by_name([plain [$net getName]]) $net }
  set channel [open $path]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {![info exists by_name($name)]} { error "eco: no net $name in the database" }
    dict set nets [$by_name($name) getName] $by_name($name)
  }
  close $channel
  return $nets
}
