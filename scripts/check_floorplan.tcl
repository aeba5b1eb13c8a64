set level $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok:   $message"
}

# settings of the flow, from its config.mk
proc read_settings {path} {
  set settings [dict create]
  set text [string map [list "\\\n" " "] [read [set channel [open $path]]]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+|override\s+)*([A-Z_0-9]+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "$::env(CHECK_CONFIG) does not set $name"
    return ""
  }
  return [dict get $::settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
proc um {value} { return [expr {$value / double($::units)}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# routing layers
set layer_limits [dict create lane {M2 M6} top {M2 M7}]
lassign [dict get $layer_limits $level] lowest highest
if {[setting MIN_ROUTING_LAYER] ne $lowest || [setting MAX_ROUTING_LAYER] ne $highest} {
  fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], the plan has $lowest to $highest"
} else {
  pass "signal layers $lowest to $highest"
}
# Routed segments of a net as {layer_number x0 y0 x1 y1}, decoded from its wire, since dbWire has no
# shape list in Tcl.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [string range [[$decoder getLayer] getName] 1 end]
      if {$previous ne "" && [lindex $previous 0] == $layer} {
        lassign $previous - x0 y0
        lappend segments [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set previous [list $layer $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $previous ne ""} {
      lset previous 0 [string range [[$decoder getLayer] getName] 1 end]
    }
  }
  return $segments
}

set highest_number [string range $highest 1 end]
set high_wires 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  foreach segment [wire_segments $wire] {
    if {[lindex $segment 0] > $highest_number} { incr high_wires }
  }
}
if {$high_wires} { fail "$high_wires signal wire segments above $highest" }
puts "info: $routed_nets routed signal nets read"

# outline
if {$level eq "lane"} {
  if {abs($die_width - 97.0) > 2.0 || abs($die_height - 58.0) > 2.0} {
    fail [format "the lane is %.2f x %.2f um, the plan has a band of about 97 x 58 um" $die_width $die_height]
  } else {
    pass [format "lane band %.2f x %.2f um" $die_width $die_height]
  }
} else {
  if {abs($die_height / $die_width - 2.0) > 0.01} {
    fail [format "the die is %.2f x %.2f um, not a 2:1 rectangle with its long side west" $die_width $die_height]
  } else {
    pass [format "die %.2f x %.2f um, 2:1 with the long side west" $die_width $die_height]
  }
}

# macros: R0 or MY, flush with an edge of the core, and no short rows beside them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]] \
    [um [expr {[$box yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
  if {[[$inst getMaster] getName] eq "cabac_lane"} continue
  if {[tcl::mathfunc::min {*}$gaps] > 0.1} {
    fail "macro $name is not flush with an edge of the core"
  }
}

# lanes stacked in ring order from the south
set lane_rows {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "cabac_lane"} continue
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
  lappend lane_rows [list $index [[$inst getBBox] yMin]]
}
if {[llength $lane_rows]} {
  set by_height [lmap entry [lsort -integer -index 1 $lane_rows] {lindex $entry 0}]
  if {$by_height ne [lsort -integer $by_height]} {
    fail "lanes from the south are $by_height, not in ring order"
  } else {
    pass "[llength $lane_rows] lanes in ring order from the south"
  }
}
# Only memories count here. The plan's west strip and channels of the top are narrower by design.
set memories {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "cabac_lane"} { lappend memories [$inst getBBox] }
}
proc beside_memory {box} {
  foreach memory $::memories {
    if {[$box yMax] <= [$memory yMin] || [$box yMin] >= [$memory yMax]} continue
    if {abs([$box xMax] - [$memory xMin]) < 3 * $::units || abs([$memory xMax] - [$box xMin]) < 3 * $::units} { return 1 }
  }
  return 0
}
set short_rows 0
foreach row [$block getRows] {
  set length [um [[$row getBBox] dx]]
  if {$length < 14.0 && [beside_memory [$row getBBox]]} {
    if {$short_rows < 5} { puts [format "  row %s is %.2f um long" [$row getName] $length] }
    incr short_rows
  }
}
if {$short_rows} {
  fail "$short_rows row segments beside memories are shorter than 14 um"
} else {
  pass "[llength $macros] macros R0 or MY and flush, no row segment beside a memory under 14 um"
}

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}
if {$level eq "lane"} {
  set sides {west {bin_* ret_*} north {ring_out_*} south {ring_in_*}}
  set default_side east
} else {
  set sides {west {bin* ret*} east {s_axis_* m_axis_*} north {ahb_*} south {clk_* rst_core_n scan_* test_mode}}
  set default_side none
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  set expected $default_side
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $expected} {
    if {$misplaced < 10} { puts "  $name is on the $actual edge, the plan has $expected" }
    incr misplaced
  }
}
if {$misplaced} {
  fail "$misplaced ports on the wrong edge"
} else {
  pass "every port on its edge"
}

# keep-out of the top: a hard placement blockage and routing blockages on M1 to M5, clear of cells and wires
if {$level eq "top"} {
  set size [expr {int(25.0 * $units)}]
  set keepout [odb::Rect]
  $keepout init [expr {[$die xMax] - $size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $size}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [expr {[$keepout xMin]}] && [$box yMax] >= [$keepout yMax] && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} { fail "no hard placement blockage covers the keep-out" }
  set layers_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax]} {
      lappend layers_blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers_blocked} { fail "no routing blockage on $layer over the keep-out" }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} { incr intruders }
  }
  if {$intruders} { fail "$intruders instances lie in the keep-out" }
  set low_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer > 5} continue
      if {$x1 > [$keepout xMin] && $y0 < [$keepout yMax]} { incr low_wires }
    }
  }
  if {$low_wires} { fail "$low_wires signal wires below M6 cross the keep-out" }
  if {$covered && !$intruders && !$low_wires && [llength $layers_blocked] >= 5} {
    pass "keep-out 25 x 25 um at the south-east corner is blocked and clear"
  }
}

# cells, area and threshold voltage
set cell_area 0.0
set cell_count 0
set slvt 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$level eq "lane"} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$utilization > 80.0} {
    fail [format "the band is %.1f%% full" $utilization]
  } else {
    pass [format "band utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2)" $utilization $cell_area $tap_area $macro_area]
  }
} else {
  # The plan counts the cells of both levels and every macro over the top's core.
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(CHECK_LANE_ODB)
  set lane_block [[$lane_db getChip] getBlock]
  set lane_area 0.0
  foreach inst [$lane_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP ENDCAP BLOCK}} {
      set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set lanes 0
  set placed_area [expr {$cell_area + $tap_area}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cabac_lane"} {
      incr lanes
      set placed_area [expr {$placed_area + $lane_area}]
    } else {
      set master [$inst getMaster]
      set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set lane_cells 0
  set lane_slvt 0
  foreach inst [$lane_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr lane_cells
    if {[string match *_SL [$master getName]]} { incr lane_slvt }
  }
  set both_cells [expr {$cell_count + $lanes * $lane_cells}]
  set both_slvt [expr {100.0 * ($slvt + $lanes * $lane_slvt) / max(1, $both_cells)}]
  if {$both_slvt > 32.0} {
    fail [format "SLVT is %.1f%% of the %d cells of both levels" $both_slvt $both_cells]
  } else {
    pass [format "SLVT %.1f%% of the %d cells of both levels" $both_slvt $both_cells]
  }
  set utilization [expr {100.0 * $placed_area / $core_area}]
  if {abs($utilization - 54.0) > 3.0} {
    fail [format "utilization over both levels is %.1f%%, the plan has 54%%" $utilization]
  } else {
    pass [format "utilization over both levels %.1f%% with %d lanes" $utilization $lanes]
  }
}
puts [format "info: %d cells, %.1f%% SLVT" $cell_count [expr {100.0 * $slvt / max(1, $cell_count)}]]

# spares: 2 to 3% of the cell area, every cell within 25 um of a group centre
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  dict lappend groups $group [list [um $x] [um $y]]
}
set centres {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set share [expr {100.0 * $spare_area / max(1.0, $cell_area)}]
if {$share < 2.0 || $share > 3.0} {
  fail [format "spares are %.2f%% of the cell area" $share]
} else {
  pass [format "spares %.2f%% of the cell area in %d groups" $share [llength $centres]]
}
# Before legalization a cell may still lie off the rows, over a macro or its halo. Such cells are
# counted and left out, and on a legal placement there are none.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_a_row {x y} {
  foreach box $::row_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}
set farthest 0.0
set far_cells 0
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![on_a_row $centre_x $centre_y]} {
    incr off_rows
    continue
  }
  set x [um $centre_x]
  set y [um $centre_y]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > 25.0} { incr far_cells }
}
if {$far_cells} {
  fail [format "%d cells lie over 25 um from a spare group, the farthest %.1f um" $far_cells $farthest]
} else {
  pass [format "every cell within %.1f um of a spare group" $farthest]
}
if {$off_rows} {
  puts "info: $off_rows cells are not yet on a row and were not measured against the spare groups"
}

# spare flops on clock nets that also clock working flops
set spare_flops 0
set lonely_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_flop} [$inst getName]]} continue
  incr spare_flops
  set shared 0
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      set other [$iterm getInst]
      if {[string match spare_* [$other getName]]} continue
      if {[regexp {^(DFF|SDF)} [[$other getMaster] getName]]} {
        set shared 1
        break
      }
    }
  }
  if {!$shared} { lappend lonely_flops [$inst getName] }
}
if {$spare_flops == 0} {
  fail "no spare flop"
} elseif {[llength $lonely_flops]} {
  fail "[llength $lonely_flops] spare flops clocked by nets with no working flop: [lrange $lonely_flops 0 4]"
} else {
  pass "$spare_flops spare flops on clock nets shared with working flops"
}

# scan: every flop but the excluded ones is a scan flop on exactly one chain of one clock
set excluded [expr {[dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {}}]
if {[lsearch -glob [setting DONT_USE_CELLS] DFFHQx4*] < 0} {
  fail "DFFHQx4 is not kept out by DONT_USE_CELLS"
}
set plain {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops $name 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} { fail "$name is a synchronizer flop on a chain" }
    }
  } elseif {[regexp {^DFF} $master_name] && ![string match DFFASRHQN* $master_name]} {
    set kept 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} { set kept 1 }
    }
    if {!$kept} { lappend plain $name }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, such as [lrange $plain 0 2]"
}

proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master_name] && [$iterm isInputSignal]} {
      lappend found {*}[next_flop [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
  }
  return 0
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set lengths {}
foreach {scan_in scan_out clock} [setting SCAN_CHAINS] {
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set clocks {}
  while {1} {
    set next [next_flop $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]]} break
    if {[dict get $scan_flops [$flop getName]]} {
      fail "[$flop getName] is on two chains"
      break
    }
    dict set scan_flops [$flop getName] 1
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {$source ne $clock} {
      fail "[$flop getName] on the $clock chain is clocked from $source"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![reaches_port $net $scan_out]} {
    fail "chain from $scan_in stops after $length flops short of $scan_out"
  }
  dict lappend lengths $clock $length
}
set orphans 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} { incr orphans }
}
if {$orphans} {
  fail "$orphans scan flops are on no chain"
}
# chains of one clock are balanced, and each clock has chains of its own
set balanced 1
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest - $shortest > 0.1 * $longest + 2} {
    fail "chains on $clock are unbalanced: $counts"
    set balanced 0
  }
}
if {$balanced && !$orphans && ![llength $plain]} {
  pass "chains of [join [dict values $lengths] " and "] flops by clock [join [dict keys $lengths] " and "], every other flop excluded by name"
}

if {$failures} {
  puts "check_floorplan: $failures failures for $level in $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: $level clean"
