set block [ord::get_db_block]
set units [$block getDefUnits]

# The clock port behind a flop, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set next [$input getNet]
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# The net after a port's input buffer, or the port's own net.
proc inside_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The master of the flow's output port buffers.
proc port_buffer_master {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getMaster]
    }
  }
  error "no output port buffer to copy"
}

# A point inside the core next to a port's pin.
proc port_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Drives a scan output port from a net, through the port buffer where there is one.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # The ports were buffered before the chains existed, while a constant held this one, so the
    # chain's end gets an output buffer of the kind that the flow gave the other ports.
    set old $port_net
    set buffer [odb::dbInst_create $block [port_buffer_master] "scan_output_[string map {[ _ ] {}} $port]"]
    set buffer_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $bterm disconnect
    $bterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  # the constant that held the port is dropped with its net when nothing else reads it
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![$old isSpecial]} { odb::dbNet_destroy $old }
  }
}

# The flops of each clock gate in one run of the chain
# Ordered by place alone, the top's chain ran between gated branches whose insertion differs by up
# to 70 ps, and hold repair gave its shift paths about 1,000 buffers (run r12). The gates' groups
# follow each other in the serpentine order of their centres, and each group is walked from the
# flop nearest the last one.
proc gate_order {band} {
  set groups [dict create]
  foreach entry $band {
    dict lappend groups [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
  }
  set centres {}
  set total_y 0.0
  dict for {net entries} $groups {
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
      set sx [expr {$sx + [lindex $entry 1]}]
      set sy [expr {$sy + [lindex $entry 2]}]
    }
    set n [llength $entries]
    lappend centres [list $net [expr {$sx / $n}] [expr {$sy / $n}] $n]
    set total_y [expr {$total_y + $sy}]
  }
  set mean_y [expr {$total_y / [llength $band]}]
  set lower {}
  set upper {}
  foreach centre $centres {
    if {[lindex $centre 2] < $mean_y} { lappend lower $centre } else { lappend upper $centre }
  }
  set sequence [concat [lsort -real -decreasing -index 1 $lower] [lsort -real -increasing -index 1 $upper]]
  set order {}
  set x inf
  set y 0
  foreach centre $sequence {
    set left [dict get $groups [lindex $centre 0]]
    if {$x eq "inf"} {
      set left [lsort -integer -decreasing -index 1 $left]
      lassign [lindex $left 0] flop x y
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach entry $left {
        set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$d < $best_distance} { set best $index; set best_distance $d }
        incr index
      }
      set entry [lindex $left $best]
      lappend order $entry
      lassign $entry flop x y
      set left [lreplace $left $best $best]
    }
  }
  puts "scan: [llength $band] flops in [dict size $groups] clock groups"
  return $order
}

# Flops by the mean height of their clock leaf, so that each chain's band takes whole leaves and
# only the leaves at a band's edge are split between two chains.
proc leaf_sort {placed} {
  set rows [dict create]
  foreach entry $placed {
    dict lappend rows [[[[lindex $entry 0] findITerm CLK] getNet] getName] [lindex $entry 2]
  }
  set keyed {}
  foreach entry $placed {
    set leaf [[[[lindex $entry 0] findITerm CLK] getNet] getName]
    set heights [dict get $rows $leaf]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] $leaf $entry]
  }
  return [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

# Buffers left driving nothing once the scan inputs behind them have moved, removed up their chain
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend names [$input getName] }
    incr removed
  }
  puts "scan: $removed buffers removed with no load left"
}

# scan flops by clock
set old_nets {}
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan flop [$inst getName] has no clock port behind it" }
  dict lappend flops_of_clock $clock $inst
}

set chains_of_clock [dict create]
foreach {scan_in scan_out clock} $::env(SCAN_CHAINS) {
  dict lappend chains_of_clock $clock [list $scan_in $scan_out]
}
dict for {clock flops} $flops_of_clock {
  if {![dict exists $chains_of_clock $clock]} { error "[llength $flops] scan flops on $clock have no chain" }
}

# Each chain takes a horizontal band of the flops of its clock. It runs west along the lower half
# of the band and back east along the upper half, since the scan ports are at the east.
dict for {clock chains} $chains_of_clock {
  set placed {}
  foreach flop [dict get $flops_of_clock $clock] {
    lassign [$flop getLocation] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  if {[info exists ::scan_by_leaf]} { set placed [leaf_sort $placed] }
  set total [llength $placed]
  set count [llength $chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -increasing -index 1 [lrange $band $middle end]]
    set order [concat $outward $inward]
    if {[info exists ::env(SCAN_BY_GATE)] || [info exists ::scan_by_leaf]} { set order [gate_order $band] }
    lassign [lindex $chains $chain] scan_in scan_out

    set previous [inside_net $scan_in]
    foreach entry $order {
      set flop [lindex $entry 0]
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { lappend old_nets [[$scan_input getNet] getName] }
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $flop]
    }
    drive_port $scan_out $previous
    puts "scan: chain $scan_in to $scan_out on $clock has [llength $band] flops"
  }
}

if {[info exists ::scan_by_leaf]} { remove_idle_buffers [lsort -unique $old_nets] }

# supplies of the chain ends' output buffers
global_connect
