source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set touched [read_net_list $::env(ECO_NETS)]

# nets named by the checker
# Every net named in an error of the last check (ECO_MARKERS) is routed again, and for a short also
# the held wires on that layer within 100 nm of it, because a spare's pin under an A0 wire could not
# be reached past it. An A0 net named beside a net already routed again keeps its wire while the
# same nets have not met in an earlier error (ECO_BLOCKED), since the other net can route away from
# it; once they meet again, it is routed too. An A0 net routed again takes guides drawn from its
# wire, since some of its own global routing guides reach none of its pins (DRT-0218). Clock and
# supply nets stay held. The router's passes count no corner spacing error, so every error but a
# short, and every error at a held net, of this check and of every check before, is covered by a
# blockage 4 nm wider than the error on each side, for this pass only.
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# a net named in a checker's marker, written with or without the database's escapes
proc marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { set net [net_by_plain_name $name] }
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}

proc clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [string match clknet* [$net getName]]}]
}

proc guides_from_wire {net} {
  global bottom_level top_level
  $net clearGuides
  foreach shape [wire_shapes $net [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [lindex $shape 1]]
    }
    foreach layer $layers {
      set level [$layer getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} continue
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}[lrange $shape end-3 end]] 0
    }
  }
}

set reach [expr {round(0.1 * $units)}]
set supply_bloat [expr {round(0.04 * $units)}]

# a special net's wires and vias on a layer within the reach of a box, each as its bounding box
proc supply_shapes {net layer_name box} {
  global reach
  lassign $box x_low y_low x_high y_high
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ne $layer_name && [[$via getTopLayer] getName] ne $layer_name} continue
      } elseif {[[$sbox getTechLayer] getName] ne $layer_name} continue
      set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[overlap $shape [list [expr {$x_low - $reach}] [expr {$y_low - $reach}] [expr {$x_high + $reach}] [expr {$y_high + $reach}]]]} {
        lappend found $shape
      }
    }
  }
  return $found
}
set bloat [expr {round(0.004 * $units)}]
set channel [open $::env(ECO_MARKERS)]
set errors [split [string trim [read $channel]] "\n"]
close $channel
# the errors of the checks before: blocked, and their nets not routed again unless named again
set earlier {}
set earlier_pairs [dict create]
if {[info exists ::env(ECO_BLOCKED)]} {
  set current [dict create]
  foreach error $errors { dict set current [lindex $error 0] 1 }
  set channel [open $::env(ECO_BLOCKED)]
  foreach error [split [string trim [read $channel]] "\n"] {
    if {$error eq ""} continue
    dict set earlier_pairs [lsort [lindex $error 3]] 1
    if {![dict exists $current [lindex $error 0]]} { lappend earlier $error }
  }
  close $channel
}

# held wires next to each short
set shorts {}
foreach error $errors {
  lassign $error place rule
  lassign $place layer_name x_low y_low x_high y_high
  if {$rule eq "Short"} {
    lappend shorts [list $layer_name [expr {round($x_low * $units) - $reach}] [expr {round($y_low * $units) - $reach}] \
                                     [expr {round($x_high * $units) + $reach}] [expr {round($y_high * $units) + $reach}]]
  }
}
set beside [dict create]
if {[llength $shorts]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    foreach shape [wire_shapes $net [$net getWire]] {
      if {[lindex $shape 0] ne "box"} continue
      set layer_name [[lindex $shape 1] getName]
      for {set index 0} {$index < [llength $shorts]} {incr index} {
        set short [lindex $shorts $index]
        if {[lindex $short 0] eq $layer_name && [overlap [lrange $shape end-3 end] [lrange $short 1 4]]} {
          dict lappend beside $index $net
        }
      }
    }
  }
}

set repair [dict create]
set neighbours [dict create]
set blockages {}
set short_index 0
foreach error $errors {
  lassign $error place rule rerouted nets
  lassign $place layer_name x_low y_low x_high y_high
  set named {}
  foreach name $nets {
    set net [marker_net $name]
    lappend named $net
  }
  if {$rule eq "Short"} {
    if {[dict exists $beside $short_index]} { lappend named {*}[lsort -unique [dict get $beside $short_index]] }
    incr short_index
  }
  # An A0 net keeps its wire while a net of the ECO in the same error can route away from it, and
  # is routed again only when the same nets meet in an error again.
  set keep_a0 [expr {$rule ne "Short" && ![dict exists $earlier_pairs [lsort $nets]]}]
  if {$keep_a0} {
    set keep_a0 0
    foreach net $named { if {[dict exists $touched [$net getName]]} { set keep_a0 1 } }
  }
  set held 0
  set supplies {}
  foreach net $named {
    if {$keep_a0 && ![dict exists $touched [$net getName]]} {
      set held 1
      continue
    }
    if {[$net isSpecial]} { lappend supplies $net }
    if {[$net isSpecial] || ([clock_net $net] && ![dict exists $touched [$net getName]])} {
      set held 1
      continue
    }
    dict set repair [$net getName] $net
    if {![dict exists $touched [$net getName]]} { dict set neighbours [$net getName] $net }
  }
  if {$held || $rule ne "Short"} {
    set box [lmap value [list $x_low $y_low $x_high $y_high] sign {-1 -1 1 1} {expr {round($value * $units) + $sign * $bloat}}]
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
  }
  # A supply's shapes on that layer next to the error are blocked whole, and wider by more than the
  # layer's spacing, since a blockage of the error alone moved the wire one track along a via stack's
  # pad (run r14's last error, on M3 under a core grid strap).
  foreach net $supplies {
    foreach box [supply_shapes $net $layer_name [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $units)}}]] {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {[lindex $box 0] - $supply_bloat}] [expr {[lindex $box 1] - $supply_bloat}] \
        [expr {[lindex $box 2] + $supply_bloat}] [expr {[lindex $box 3] + $supply_bloat}]]
    }
  }
}
# As above, a short is blocked only where it touched a held net.
set current_blockages [llength $blockages]
foreach error $earlier {
  lassign $error place rule rerouted nets
  lassign $place layer_name x_low y_low x_high y_high
  if {$rule eq "Short"} {
    set held 0
    foreach name $nets {
      set net [marker_net $name]
      if {([$net isSpecial] || ([clock_net $net] && ![dict exists $touched [$net getName]]))} { set held 1 }
    }
    if {!$held} continue
  }
  set box [lmap value [list $x_low $y_low $x_high $y_high] sign {-1 -1 1 1} {expr {round($value * $units) + $sign * $bloat}}]
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
}
dict for {name net} $neighbours {
  guides_from_wire $net
}
puts "eco: [dict size $repair] nets routed again, [dict size $neighbours] of them A0 nets, [llength $blockages] blockages, [expr {[llength $blockages] - $current_blockages}] of them at [llength $earlier] earlier errors"

# the A0 nets join the rerouted list for the next check
if {[dict size $neighbours]} {
  set channel [open $::env(ECO_NETS) a]
  dict for {name net} $neighbours {
    puts $channel [plain $name]
  }
  close $channel
}

dict for {name net} $repair {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Held wires far from these nets' guides are left out, which keeps the router's pass short.
set margin [expr {5 * $units}]
set window {}
dict for {name net} $repair {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {![llength $window]} { set window $corners }
    set window [list [expr {min([lindex $window 0], [lindex $corners 0])}] [expr {min([lindex $window 1], [lindex $corners 1])}] \
                     [expr {max([lindex $window 2], [lindex $corners 2])}] [expr {max([lindex $window 3], [lindex $corners 3])}]]
  }
}
if {![llength $window]} { error "eco: the nets to route again have no guides" }
puts "eco: held wires within [lmap value $window {expr {$value / double($units)}}] um"
route_pass $repair $::env(ECO_REPORT) $window

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "eco: [router_violations $::env(ECO_REPORT)] router violations left"
check_wires
write_db $::env(ECO_ODB)
