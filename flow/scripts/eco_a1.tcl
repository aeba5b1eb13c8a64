source $::env(SCRIPTS_DIR)/util.tcl
set eco_start [clock seconds]

# A0 database
set a0 $::env(ECO_A0)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $a0/6_final.odb
read_sdc $a0/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
source [file join [file dirname [info script]] eco_route.tcl]

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
  if {$net eq "NULL"} { error "eco: no net $name in the A0 database" }
  return $net
}

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\\\$" [plain [$inst getName]]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "eco: register $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the A0 database" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [plain [$inst getName]]/$pin is not connected" }
  return $net
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre $iterm] }
  }
  foreach bterm [$net getBTerms] {
    return [centre $bterm]
  }
  error "eco: net [plain [$net getName]] has no driver"
}

# A0 nets found by their function
# The helper simulates the A0 netlist, so that no synthesis net number is written here.
set netlist $::env(RESULTS_DIR)/eco_a0.v
set tap_file $::env(RESULTS_DIR)/eco_taps.tcl
write_verilog $netlist
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] eco_a1_taps.py] $netlist $tap_file {*}$::env(LIB_FILES) >@ stdout
set eco_taps [dict create]
source $tap_file

# A net with a port is read only through its port buffer, so equal nets with a port are dropped.
dict for {symbol names} $eco_taps {
  set inside {}
  foreach name $names {
    if {![llength [[find_net $name] getBTerms]]} { lappend inside $name }
  }
  if {![llength $inside]} { error "eco: every A0 net equal to $symbol has a port" }
  dict set eco_taps $symbol $inside
}

# A0 nets found by name
set fixed [dict create]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cabac_lane"} { lappend lanes $inst }
}
if {[llength $lanes] != 4} { error "eco: [llength $lanes] lanes, and the cones are mapped for 4" }
foreach inst $lanes {
  regexp {g_lane\[(\d+)\]} [plain [$inst getName]] -> lane
  dict set fixed valid_$lane [pin_net $inst out_valid]
  dict set fixed stall_full_$lane [pin_net $inst stall_full]
  foreach bit {8 7 6} {
    dict set fixed level${bit}_$lane [pin_net $inst sbuf_level\[$bit\]]
  }
}
dict set fixed clear_qn [pin_net [find_register {u_core_link/stall_clear}] QN]
dict set fixed take_snapshot [pin_net [find_inst u_core_link/u_snapshot_gate/u_icg] ENA]
dict set fixed capture [pin_net [find_inst u_fabric_link/u_copy_gate/u_icg] ENA]
set command_bit [find_register {u_fabric_link/command\[35\]}]
set read_bit [find_register {u_ahb_regs/ahb_hrdata\[24\]}]
dict set fixed table_bit [pin_net $command_bit D]
dict set fixed read_value_24 [pin_net $read_bit D]

# round-robin loads of each lane's word valid
# A load whose logic reaches the enables of the queue clock gates computes the arriving word and
# keeps the valid. Every other load is in the round robin and takes the request.
proc reaches_queue_gates {start} {
  set front [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match ICG* $master]} {
            if {[string match u_stream_out/u_queue*_gate/* [$load getName]] && [[$iterm getMTerm] getName] eq "ENA"} { return 1 }
            continue
          }
          if {[regexp {^(SDF|DFF)} $master] || [[$load getMaster] isBlock] || [dict exists $seen [$load getName]]} continue
          dict set seen [$load getName] 1
          lappend next $load
        }
      }
    }
    set front $next
  }
  return 0
}

proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[logic_loads [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set moves {}
foreach lane {0 1 2 3} {
  set arriving 0
  set moved 0
  foreach iterm [logic_loads [dict get $fixed valid_$lane]] {
    set inst [$iterm getInst]
    if {![string match u_stream_out/* [$inst getName]]} {
      error "eco: lane $lane valid reaches [plain [$inst getName]] outside the arbiter"
    }
    if {[reaches_queue_gates $inst]} {
      incr arriving
    } else {
      lappend moves [list $iterm request_$lane]
      incr moved
    }
  }
  if {$arriving == 0 || $moved == 0} {
    error "eco: lane $lane valid has $arriving arriving and $moved round-robin loads"
  }
  puts "eco: lane $lane valid keeps $arriving arriving loads, $moved round-robin loads take the request"
}
lappend moves [list [$command_bit findITerm D] command_d]
lappend moves [list [$read_bit findITerm D] read_result_24]

# cone cells, as in eco/a1_spare_cones.v
set gates {}
foreach lane {0 1 2 3} {
  lappend gates [list 1 over_$lane AOI22x1 [list A1 level8_$lane A2 level8_$lane B1 level7_$lane B2 level6_$lane Y over_n_$lane]]
  lappend gates [list 1 valid_$lane INVx2 [list A valid_$lane Y valid_n_$lane]]
  lappend gates [list 1 urgent_$lane NOR2x1 [list A valid_n_$lane B over_n_$lane Y urgent_$lane]]
  lappend gates [list 1 request_$lane OAI22x1 [list A1 valid_n_$lane A2 over_n_$lane B1 valid_n_$lane B2 keep_n_[expr {$lane / 2}] Y request_$lane]]
}
lappend gates {1 low NOR2x1 {A urgent_0 B urgent_1 Y low_none}}
lappend gates {1 high AOI22x1 {A1 urgent_2 A2 urgent_2 B1 urgent_3 B2 urgent_3 Y high_none}}
lappend gates {1 keep_0 OAI22x1 {A1 low_none A2 priority_off B1 high_none B2 priority_off Y keep_n_0}}
lappend gates {1 keep_1 OAI22x1 {A1 low_none A2 priority_off B1 high_none B2 priority_off Y keep_n_1}}
lappend gates {1 switch_held NAND2x1 {A switch_fabric_qn B ctrl_write_n Y switch_held}}
lappend gates {1 switch_next OAI22x1 {A1 write_data_8 A2 ctrl_write_n B1 switch_held B2 switch_held Y switch_next_n}}
lappend gates {1 switch_reset INVx2 {A fabric_reset_n Y fabric_reset}}
lappend gates {1 switch_d NOR2x1 {A switch_next_n B fabric_reset Y switch_fabric_d}}
lappend gates {1 command_taken NOR2x1 {A issue_table B switch_fabric_qn Y command_taken}}
lappend gates {1 command_sum NOR2x1 {A table_bit B command_taken Y command_sum_n}}
lappend gates {1 command_d INVx2 {A command_sum_n Y command_d}}
# The core switch flop holds priority_off itself, where eco/a1_spare_cones.v has its QN as
# priority_off, because the sign-off equivalence pairs no register that is stored inverted. So the
# flop reads the captured bit inverted, and one more inverter gives the rule priority_off.
lappend gates {1 apply INVx2 {A apply_control Y apply_n}}
lappend gates {1 switch_core_d AOI22x1 {A1 apply_control A2 captured_switch_n B1 apply_n B2 priority_off_n Y switch_core_d}}
lappend gates {1 priority INVx2 {A priority_off_n Y priority_off}}
lappend gates {2 stall_low NOR2x1 {A stall_full_0 B stall_full_1 Y stall_low_none}}
lappend gates {2 stall_high NOR2x1 {A stall_full_2 B stall_full_3 Y stall_high_none}}
lappend gates {2 stall_any NAND2x1 {A stall_low_none B stall_high_none Y stall_any}}
lappend gates {2 stall_none INVx2 {A stall_any Y stall_none}}
lappend gates {2 stall_drop NAND2x1 {A core_reset_n B clear_qn Y stall_drop}}
lappend gates {2 stall_seen_d AOI22x1 {A1 stall_drop A2 stall_drop B1 stall_seen_qn B2 stall_none Y stall_seen_d}}
lappend gates {2 snapshot_enable NAND2x1 {A take_snapshot B take_snapshot Y take_snapshot_n}}
lappend gates {2 snapshot_d AOI22x1 {A1 take_snapshot A2 stall_seen_qn B1 take_snapshot_n B2 stall_snapshot_qn Y stall_snapshot_d}}
lappend gates {2 copy_enable NAND2x1 {A capture B capture Y capture_n}}
lappend gates {2 copy_d AOI22x1 {A1 capture A2 stall_snapshot_qn B1 capture_n B2 stall_copy_qn Y stall_copy_d}}
lappend gates {2 read_select NAND2x1 {A status_valid_read B status_select Y read_select_n}}
lappend gates {2 read_term NOR2x1 {A read_select_n B stall_copy_qn Y read_term}}
lappend gates {2 read_sum NOR2x1 {A read_value_24 B read_term Y read_sum_n}}
lappend gates {2 read_result NAND2x1 {A read_sum_n B read_sum_n Y read_result_24}}

# SDFHx1 has only QN, so each flop's QN net is the inverse of its register
set flops {
  {1 switch_fabric clk_fabric {D switch_fabric_d QN switch_fabric_qn}}
  {1 switch_core clk_core {D switch_core_d QN priority_off_n}}
  {2 stall_seen clk_core {D stall_seen_d QN stall_seen_qn}}
  {2 stall_snapshot clk_core {D stall_snapshot_d QN stall_snapshot_qn}}
  {2 stall_copy clk_fabric {D stall_copy_d QN stall_copy_qn}}
}

# gates per change
set gate_limit 30
set counts [dict create]
foreach gate $gates {
  dict incr counts [lindex $gate 0]
}
dict for {change count} $counts {
  puts "eco: change $change uses $count gates"
  if {$count > $gate_limit} { error "eco: change $change needs $count gates, more than the $gate_limit of a metal-only change" }
}

# spare cells by master and clock leaf
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$source getMaster] getName]]} { return "" }
    set net [pin_net $source A]
  }
}

set spare_gates [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]]} continue
  regexp {^([A-Z0-9a-z]+)_ASAP7} [[$inst getMaster] getName] -> kind
  if {[string match SDFH* $kind]} {
    set leaf [pin_net $inst CLK]
    set working 0
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {![string match spare_* [$other getName]] && [regexp {^(SDF|DFF)} [[$other getMaster] getName]]} { incr working }
    }
    set root [clock_root $leaf]
    if {$working == 0 || $root eq ""} {
      puts "eco: [$inst getName] is not used, its leaf [plain [$leaf getName]] has $working working registers and root '$root'"
      continue
    }
    dict lappend spare_flops $root $inst
  } elseif {$kind ne "TIELOx1"} {
    dict lappend spare_gates $kind $inst
  }
}

# spares under A0 wires
# The router reaches a spare's pins from the M2 tracks over the cell. A spare is left out when
# fewer of those tracks are free of other A0 wires, within 100 nm of the cell, than its signal
# pins, because the router then shorts a pin to an A0 wire and each repair pass only moves the
# short to another A0 net. AOI22x1 and OAI22x1 need two, since their pins lie apart along the
# tracks, and a flop counts D and QN alone.
set metal2 [[ord::get_db_tech] findLayer M2]
set track_ys [lsort -integer -unique [[$block findTrackGrid $metal2] getGridY]]
set reach [expr {round(0.1 * $units)}]
set spares_at [dict create]
set free_tracks [dict create]
set own_nets [dict create]
foreach inst [concat {*}[dict values $spare_gates] {*}[dict values $spare_flops]] {
  set box [$inst getBBox]
  set index [expr {[lsearch -sorted -integer -bisect $track_ys [$box yMin]] + 1}]
  for {} {$index < [llength $track_ys] && [lindex $track_ys $index] < [$box yMax]} {incr index} {
    dict lappend spares_at [lindex $track_ys $index] $inst
    dict set free_tracks [list $inst [lindex $track_ys $index]] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set own_nets [list $inst [[$iterm getNet] getName]] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  foreach shape [wire_shapes $net [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set layers [list [[[lindex $shape 1] getBottomLayer] getName] [[[lindex $shape 1] getTopLayer] getName]]
    } else {
      set layers [list [[lindex $shape 1] getName]]
    }
    if {"M2" ni $layers} continue
    lassign [lrange $shape end-3 end] left bottom right top
    set index [expr {[lsearch -sorted -integer -bisect $track_ys [expr {$bottom - 1}]] + 1}]
    for {} {$index < [llength $track_ys] && [lindex $track_ys $index] <= $top} {incr index} {
      set y [lindex $track_ys $index]
      if {![dict exists $spares_at $y]} continue
      foreach inst [dict get $spares_at $y] {
        set box [$inst getBBox]
        if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
        if {[dict exists $own_nets [list $inst $name]]} continue
        dict set free_tracks [list $inst $y] 0
      }
    }
  }
}
set free_count [dict create]
dict for {key flag} $free_tracks {
  dict incr free_count [lindex $key 0] $flag
}
foreach group {spare_gates spare_flops} {
  foreach kind [dict keys [set $group]] {
    set kept {}
    foreach inst [dict get [set $group] $kind] {
      if {$group eq "spare_flops"} {
        set pins 2
      } else {
        set pins 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
        }
        if {$pins > 3} { set pins 2 }
      }
      set free [expr {[dict exists $free_count $inst] ? [dict get $free_count $inst] : 0}]
      if {$free < $pins} {
        puts "eco: [$inst getName] is not used, $free free M2 tracks for $pins pins"
      } else {
        lappend kept $inst
      }
    }
    dict set $group $kind $kept
  }
}

# spares of the lanes' cones
# The level rule's cone joins the lanes' level and valid pins, on the lanes' east edges, to the
# arbiter in the east column, and the stall flag's first gates join the lanes' stall pins to the
# status logic there, so these gates take spares east of the lanes alone. A spare in a channel
# between lanes is reached only along that channel, or over a lane on M7 alone, and the placement
# parasitics of the timing trials below do not see that detour: in run a1_r3 the net from a channel
# spare to the next channel read 12.7 fF with placement parasitics and 29.2 fF routed, and the cone
# missed setup by 62.5 ps where the trials had read +18.3 ps. The inverters of the status snapshot,
# its copy and the read result join them, as NAND2x1 cells with joined inputs (eco/a1_spare_cones.v),
# since the east column has too few spare INVx2 cells: with those taken, the swap loop of run a1_r5's
# trials left one of them in the west strip, where its input and its load read 371 and 363 ps of slew
# with global-routing parasitics, and under 150 ps with placement parasitics.
set lanes_east 0
foreach inst $lanes {
  set lanes_east [expr {max($lanes_east, [[$inst getBBox] xMax])}]
}
set east_only [dict create]
foreach gate $gates {
  if {[regexp {^(over|valid|urgent|request|keep)_\d$|^(low|high|priority|snapshot_enable|copy_enable|read_result)$|^stall_(low|high|any|none)$} [lindex $gate 1]]} {
    dict set east_only gate:[lindex $gate 1] 1
  }
}
proc allowed {key inst} {
  expr {![dict exists $::east_only $key] || [[$inst getBBox] xMin] >= $::lanes_east}
}

# cell places
# Each cone cell is pulled to the mean of the A0 pins and cone cells that it connects, and then
# takes the nearest free spare of its type.
set places [dict create]
set symbol_cells [dict create]
foreach gate $gates {
  lassign $gate change name master pins
  foreach {pin symbol} $pins {
    dict lappend symbol_cells $symbol gate:$name
  }
}
foreach flop $flops {
  lassign $flop change name clock pins
  foreach {pin symbol} $pins {
    dict lappend symbol_cells $symbol flop:$name
  }
}
set move_places [dict create]
foreach move $moves {
  lassign $move iterm symbol
  dict lappend move_places $symbol [centre $iterm]
}

proc symbol_places {symbol own_place} {
  global fixed eco_taps move_places
  if {[dict exists $fixed $symbol]} {
    return [list [driver_place [dict get $fixed $symbol]]]
  }
  if {[dict exists $eco_taps $symbol]} {
    set best ""
    foreach name [dict get $eco_taps $symbol] {
      set place [driver_place [find_net $name]]
      if {$best eq "" || [distance $place $own_place] < [distance $best $own_place]} { set best $place }
    }
    return [list $best]
  }
  set result {}
  if {[dict exists $move_places $symbol]} { lappend result {*}[dict get $move_places $symbol] }
  return $result
}

set cells [concat [lmap gate $gates {list gate:[lindex $gate 1] [lindex $gate 3]}] \
                  [lmap flop $flops {list flop:[lindex $flop 1] [lindex $flop 3]}]]
set core [$block getCoreArea]
foreach cell $cells {
  dict set places [lindex $cell 0] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach cell $cells {
    lassign $cell key pins
    set own [dict get $places $key]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {pin symbol} $pins {
      set points [symbol_places $symbol $own]
      foreach other [dict get $symbol_cells $symbol] {
        if {$other ne $key} { lappend points [dict get $places $other] }
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    dict set next $key [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
  set places $next
}

# nearest free spare, closest pairs first
set pairs {}
foreach gate $gates {
  set kind [lindex $gate 2]
  if {![dict exists $spare_gates $kind]} { error "eco: no spare $kind in the A0 database" }
  foreach inst [dict get $spare_gates $kind] {
    lappend pairs [list [distance [dict get $places gate:[lindex $gate 1]] [centre $inst]] gate:[lindex $gate 1] $inst]
  }
}
foreach flop $flops {
  set clock [lindex $flop 2]
  if {![dict exists $spare_flops $clock]} { error "eco: no spare flop on a $clock leaf" }
  foreach inst [dict get $spare_flops $clock] {
    lappend pairs [list [distance [dict get $places flop:[lindex $flop 1]] [centre $inst]] flop:[lindex $flop 1] $inst]
  }
}
# These gates choose first, so that the other cells do not take the east spares they need. Where the
# east column has too few free spares of a type for them, as it may on another A0, the ones left
# take the nearest free spare anywhere, and the log says so.
set chosen [dict create]
set taken [dict create]
foreach round {east rest fallback} {
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap key inst
    if {[dict exists $chosen $key] || [dict exists $taken [$inst getName]]} continue
    set restricted [dict exists $east_only $key]
    if {$round eq "east" && (!$restricted || ![allowed $key $inst])} continue
    if {$round eq "rest" && $restricted} continue
    if {$round eq "fallback"} {
      if {!$restricted} continue
      puts "eco: no free spare east of the lanes for $key, which takes [$inst getName]"
    }
    dict set chosen $key $inst
    dict set taken [$inst getName] $key
  }
}
foreach cell $cells {
  if {![dict exists $chosen [lindex $cell 0]]} { error "eco: no free spare left for [lindex $cell 0]" }
}

# Closest pairs first can leave a late cell far out, so cells of one type swap spares, or take a
# free one, while that lowers the sum of squared distances.
proc pull_cost {key inst} {
  set gap [expr {[distance [dict get $::places $key] [centre $inst]] / 1000.0}]
  return [expr {$gap * $gap}]
}
set candidates_of [dict create]
foreach pair $pairs {
  dict lappend candidates_of [lindex $pair 1] [lindex $pair 2]
}
set improved 1
while {$improved} {
  set improved 0
  foreach first [dict keys $chosen] {
    foreach inst [dict get $candidates_of $first] {
      set mine [dict get $chosen $first]
      if {$inst eq $mine || ![allowed $first $inst]} continue
      set before [pull_cost $first $mine]
      set after [pull_cost $first $inst]
      if {[dict exists $taken [$inst getName]]} {
        set second [dict get $taken [$inst getName]]
        if {![allowed $second $mine]} continue
        set before [expr {$before + [pull_cost $second $inst]}]
        set after [expr {$after + [pull_cost $second $mine]}]
        if {$after < $before - 1e-6} {
          dict set chosen $first $inst
          dict set chosen $second $mine
          dict set taken [$inst getName] $first
          dict set taken [$mine getName] $second
          set improved 1
        }
      } elseif {$after < $before - 1e-6} {
        dict set chosen $first $inst
        dict unset taken [$mine getName]
        dict set taken [$inst getName] $first
        set improved 1
      }
    }
  }
}

# signal nets
# A tap with several equal nets takes the one whose pins lie nearest the cells that read it.
set signals [dict create]
dict for {symbol net} $fixed {
  dict set signals $symbol $net
}
dict for {symbol names} $eco_taps {
  if {![dict exists $symbol_cells $symbol]} continue
  set best ""
  set best_cost 0
  foreach name $names {
    set net [find_net $name]
    set cost 0
    foreach reader [dict get $symbol_cells $symbol] {
      set place [centre [dict get $chosen $reader]]
      set nearest ""
      foreach iterm [$net getITerms] {
        set gap [distance [centre $iterm] $place]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
      }
      foreach bterm [$net getBTerms] {
        set gap [distance [centre $bterm] $place]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
      }
      incr cost $nearest
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  dict set signals $symbol $best
}
foreach flop $flops {
  lassign $flop change name clock pins
  set qn [[[dict get $chosen flop:$name] findITerm QN] getNet]
  if {$qn ne "NULL"} { dict set signals [dict get $pins QN] $qn }
}
dict for {symbol readers} $symbol_cells {
  if {![dict exists $signals $symbol]} {
    dict set signals $symbol [odb::dbNet_create $block eco_a1_$symbol]
  }
}

# edits
# The A0 net of every spare pin and moved pin is kept, so that the timing trials below can be undone
# and the changed nets found. Incremental global routing starts only for the final edits, because
# it takes the wires off every net whose pins were touched, even when they were put back.
set original [dict create]
set untouchable [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  dict set untouchable $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { dict set original $iterm [$iterm getNet] }
  }
}
foreach move $moves {
  dict set original [lindex $move 0] [[lindex $move 0] getNet]
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
}

proc apply_edits {} {
  global cells chosen signals moves
  foreach cell $cells {
    lassign $cell key pins
    set inst [dict get $chosen $key]
    foreach {pin symbol} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
      reconnect $iterm [dict get $signals $symbol]
    }
  }
  foreach move $moves {
    lassign $move iterm symbol
    reconnect $iterm [dict get $signals $symbol]
  }
}

apply_edits

# timing of the cones
# With placement parasitics, each cone gate tries the spares of its type, used or free, and a swap
# is kept when it lowers the cost at the registers that the cones reach, or leaves it as it is and
# brings the cells nearer their pulls. The cost is the sum of squared shortfalls below 150 ps of
# setup slack, plus those below 20 ps of hold slack weighted by 1000. Hold counts because the
# fast corner is loaded too, and a one-gate path between two spare flops on different leaves
# missed hold at FF by 1.7 ps at sign-off when only setup was counted. Taps stay as chosen by
# distance, because a tap on the root of the core reset tree, chosen here for setup, cost 45 ps of
# hold in the ring wrap once that net was routed again.
proc cone_endpoints {insts} {
  set front $insts
  set seen [dict create]
  set ends {}
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set master [$load getMaster]
          if {[regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock]} {
            lappend ends [get_pins [plain [$load getName]]/[[$iterm getMTerm] getName]]
          } elseif {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $ends]
}

proc shortfall {} {
  set sum 0.0
  foreach pin $::cone_ends {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set short [expr {max(0.0, 150.0 - $slack)}]
      set sum [expr {$sum + $short * $short}]
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set short [expr {max(0.0, 20.0 - $slack)}]
      set sum [expr {$sum + 1000.0 * $short * $short}]
    }
  }
  return $sum
}

# Slew counts as well, since the sign-off limit of 320 ps is a hard one and the setup and hold terms
# do not see a long net on a weak gate whose paths have slack to spare: in run a1_r4's trial, an
# inverter in the west strip drove the status snapshot's select across the die at 336 ps with
# global-routing parasitics. Each pin of the cones' nets adds the square of its slew above 240 ps,
# weighted by 100, with margin for the routed wires, which read slower than the placement parasitics.
proc slew_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tie 1 }
      }
      if {!$tie} { dict set nets [$net getName] 1 }
    }
  }
  return [lmap name [dict keys $nets] { sta::find_net $name }]
}

proc slew_excess {} {
  set sum 0.0
  foreach pin [get_pins -of_objects $::cone_nets] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 240.0} { set sum [expr {$sum + 100.0 * ($slew - 240.0) * ($slew - 240.0)}] }
  }
  return $sum
}

# A net between two channels of the lanes' column runs over a lane on M7 or around it, which the
# placement parasitics do not see: in trial top_e4's A1 the arbiter's command_taken took a spare in
# the channel between lanes 2 and 3 and command_sum one north of lane 3, and the net between them read
# 274.4 ps of slew with placement parasitics and 357.7 ps routed at SS, against 320. Each cone net
# whose pins west of the east column lie in more than one channel costs as much as 100 ps of slew.
set lane_tops [lsort -integer [lmap inst $lanes {[$inst getBBox] yMax}]]
proc channel_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return "" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  if {$x >= $::lanes_east} { return "" }
  set band 0
  foreach top $::lane_tops { if {$y >= $top} { incr band } }
  return $band
}

proc channel_crossings {} {
  set sum 0.0
  foreach net $::cone_nets {
    set bands [dict create]
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      set band [channel_of $iterm]
      if {$band ne ""} { dict set bands $band 1 }
    }
    if {[dict size $bands] > 1} { set sum [expr {$sum + 100.0 * 100.0 * 100.0 * ([dict size $bands] - 1)}] }
  }
  return $sum
}

proc worst_cone_slew {} {
  set worst 0.0
  foreach pin [get_pins -of_objects $::cone_nets] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc worst_cone_slack {{property slack_max}} {
  set worst ""
  foreach pin $::cone_ends {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc estimate_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  }
}

proc swap_cells {first second} {
  set nets {}
  foreach iterm [$first getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set other [$second findITerm [[$iterm getMTerm] getName]]
    set first_net [$iterm getNet]
    set second_net [$other getNet]
    reconnect $iterm $second_net
    reconnect $other $first_net
    lappend nets $first_net $second_net
  }
  estimate_nets $nets
}

estimate_parasitics -placement
set cone_ends [cone_endpoints [dict values $chosen]]
set cone_nets [slew_nets [dict values $chosen]]
set cost [expr {[shortfall] + [slew_excess] + [channel_crossings]}]
puts [format "eco: %d cone nets cross between channels of the lanes' column" [expr {round([channel_crossings] / 1e6)}]]
puts [format "eco: %d cone endpoints, worst setup slack %.1f ps, hold slack %.1f ps and slew %.1f ps with placement parasitics" \
  [llength $cone_ends] [worst_cone_slack] [worst_cone_slack slack_min] [worst_cone_slew]]
for {set pass 1} {$pass <= 8} {incr pass} {
  set changes 0
  foreach gate $gates {
    set key gate:[lindex $gate 1]
    foreach inst [dict get $spare_gates [lindex $gate 2]] {
      set mine [dict get $chosen $key]
      if {$inst eq $mine || ![allowed $key $inst]} continue
      set other ""
      set pull_before [pull_cost $key $mine]
      set pull_after [pull_cost $key $inst]
      if {[dict exists $taken [$inst getName]]} {
        set other [dict get $taken [$inst getName]]
        if {![allowed $other $mine]} continue
        set pull_before [expr {$pull_before + [pull_cost $other $inst]}]
        set pull_after [expr {$pull_after + [pull_cost $other $mine]}]
      }
      swap_cells $mine $inst
      set trial [expr {[shortfall] + [slew_excess] + [channel_crossings]}]
      if {$trial > $cost + 1e-3 || ($trial > $cost - 1e-3 && $pull_after >= $pull_before - 1e-3)} {
        swap_cells $mine $inst
        continue
      }
      set cost [expr {min($cost, $trial)}]
      incr changes
      if {$other ne ""} {
        dict set chosen $other $mine
        dict set taken [$mine getName] $other
      } else {
        dict unset taken [$mine getName]
      }
      dict set chosen $key $inst
      dict set taken [$inst getName] $key
    }
  }
  puts [format "eco: timing pass %d, %d changes, worst setup slack %.1f ps, worst hold slack %.1f ps, worst slew %.1f ps, %d nets between channels" \
    $pass $changes [worst_cone_slack] [worst_cone_slack slack_min] [worst_cone_slew] [expr {round([channel_crossings] / 1e6)}]]
  if {$changes == 0} break
}
dict for {iterm net} $original {
  if {[$iterm getNet] ne $net} { reconnect $iterm $net }
}
global_route -start_incremental
apply_edits
dict for {inst flag} $untouchable {
  $inst setDoNotTouch $flag
}

# spares used, by change, for the hand-off
set change_of [dict create]
foreach gate $gates {
  dict set change_of gate:[lindex $gate 1] [lindex $gate 0]
}
foreach flop $flops {
  dict set change_of flop:[lindex $flop 1] [lindex $flop 0]
}
set change_names {1 "arbiter priority" 2 "stall flag"}
set channel [open $::env(RESULTS_DIR)/eco_spares.csv w]
puts $channel "change,cone_cell,instance,master,x_um,y_um"
foreach cell $cells {
  set key [lindex $cell 0]
  set inst [dict get $chosen $key]
  lassign [centre $inst] x y
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  puts [format "eco: %-22s %-34s at %7.2f %7.2f" $key [$inst getName] $x $y]
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" [dict get $change_names [dict get $change_of $key]] [lindex [split $key :] 1] \
    [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $channel
dict for {symbol net} $signals {
  if {[dict exists $eco_taps $symbol]} { puts "eco: $symbol reads A0 net [plain [$net getName]]" }
}

# nets whose pins changed
set touched [dict create]
dict for {iterm net} $original {
  set now [$iterm getNet]
  if {$now eq $net} continue
  foreach changed [list $net $now] {
    if {$changed ne "NULL"} { dict set touched [$changed getName] $changed }
  }
}
set channel [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $channel [plain $name]
}
close $channel
puts "eco: [dict size $touched] nets rerouted, listed in eco_rerouted.txt"
global_route -end_incremental -verbose

# detailed routing of the touched nets alone
route_pass $touched $::env(REPORTS_DIR)/5_route_drc.rpt

# Antennas are repaired with jumpers alone, since a diode would be a new cell.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {[check_antennas]} { error "eco: antenna violations after routing, see eco_antennas.log" }
puts "eco: [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt] router violations left"
check_wires

# A1 results, for the flow's final report and GDS steps
file copy -force $a0/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $a0/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# errors at held wires
# The router's passes count no corner spacing error, and a single pass left 21 at sign-off, each
# between a rerouted net and a held wire. The router's checker finds them on the written database,
# and eco_repair.tcl routes the nets named there again. Each step runs in an OpenROAD session of
# its own, because the router reads the database once a session.
set ::env(ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_NETS) $::env(RESULTS_DIR)/eco_rerouted.txt
set script_dir [file dirname [info script]]
source [file join $script_dir eco_passes.tcl]
set summary [open $::env(REPORTS_DIR)/eco_repair.txt w]
set ::env(ECO_MARKERS) $::env(REPORTS_DIR)/eco_markers_0.txt
exec {*}$::env(OPENROAD_CMD) -no_splash [file join $script_dir eco_drc.tcl] >@ stdout 2>@ stderr
set markers [eco_marker_count $::env(ECO_MARKERS)]
puts $summary "check 0: $markers errors at rerouted nets"
puts "eco: check 0 finds $markers errors at rerouted nets"
# Release 1.0's ECO needed all five of its passes (13, 7, 4, 9, 2 and 0 errors), so it now has eight,
# and a pass that leaves more errors than the best is undone.
set passes 8
set markers [eco_repair_passes $::env(ECO_MARKERS) $::env(REPORTS_DIR)/eco $passes $summary]
close $summary
if {$markers} { puts "eco: $markers errors at rerouted nets are left after $passes repair passes" }
puts "eco: [expr {[clock seconds] - $eco_start}] s"
