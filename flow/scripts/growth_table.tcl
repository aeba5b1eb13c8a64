proc fail {reason} {
  puts "growth_table: FAIL $reason"
  exit 1
}

# The script runs itself under catch, so that an error of the tool or of the script ends in a FAIL line.
if {![info exists ::growth_table_inside]} {
  set ::growth_table_inside 1
  if {[catch {source [info script]} message]} { fail "error: $message" }
  exit 0
}

foreach name {GROWTH_RESULTS GROWTH_LEVEL GROWTH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set results $::env(GROWTH_RESULTS)
set stages {3_place 4_cts 5_1_grt 6_final}
set stage_titles {3_place placed 4_cts tree 5_1_grt {global route} 6_final routed}

# databases of every stage
set blocks [dict create]
foreach stage $stages {
  set path $results/$stage.odb
  if {![file exists $path]} { fail "no database $path" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { fail "$path could not be read: $message" }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { fail "$path holds no design" }
  dict set blocks $stage [[$db getChip] getBlock]
}
set design [[dict get $blocks 3_place] getName]
foreach stage $stages {
  if {[[dict get $blocks $stage] getName] ne $design} { fail "$stage.odb holds [[dict get $blocks $stage] getName], not $design" }
}

# stage in which each instance is first seen
set first_stage [dict create]
foreach stage $stages {
  foreach inst [[dict get $blocks $stage] getInsts] {
    if {![dict exists $first_stage [$inst getName]]} { dict set first_stage [$inst getName] $stage }
  }
}

# classes by name and first stage
# The resizer names its buffers and clones by the kind of repair, and which repair it was follows
# from the stage that first holds the cell. Cells of the synthesized netlist keep the names that
# Yosys gave them (_<n>_, or a register's name with its $_ type) or the instance name of a library
# cell in a wrapper. Tie cells are copied for each load at the floorplan and named after their load.
set repair_pattern {^(place|wire|load_slew|rebuffer|clone)\d+$}
set synthesized_pattern {^_\d+_$|\$_|^u_icg$}
set clock_pattern {^(clkbuf_|delaybuf_|clkdelay_)}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc classify {inst first} {
  set master [$inst getMaster]
  set name [$inst getName]
  set leaf [regsub {^.*/} $name {}]
  if {[$master isBlock]} { return macro }
  if {[$master getType] eq "CORE_SPACER"} { return fill }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} { return tap }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {^hold\d+$} $leaf]} { return hold }
  if {[regexp {^clkload\d+$} $leaf]} { return clock_load }
  if {[regexp $::clock_pattern $leaf]} { return clock }
  if {$first ne "3_place" && [drives_clock $inst]} { return clock }
  switch $first {
    3_place {
      if {[regexp {^(input|output)\d+$|^scan_output_} $name]} { return port }
      if {[regexp $::repair_pattern $leaf]} { return place_repair }
      if {[regexp $::synthesized_pattern $leaf] || [string match CORE_TIE* [$master getType]]} { return logic }
    }
    4_cts {
      if {[regexp $::repair_pattern $leaf]} { return tree_repair }
    }
    default {
      if {[regexp $::repair_pattern $leaf]} { return route_repair }
    }
  }
  fail "no class for $name ([$master getName]), first seen in $first.odb"
}

set classes {logic port place_repair spare tap clock clock_load hold tree_repair route_repair}
set class_titles {
  logic logic
  port {port buffers}
  place_repair {placement repair}
  spare spares
  tap {taps and endcaps}
  clock {clock buffers}
  clock_load {clock dummy loads}
  hold {hold buffers}
  tree_repair {setup repair after the tree}
  route_repair {routing repair}
  fill {fill and decap}
  macro macros
}
set class_of [dict create]
dict for {name stage} $first_stage {
  dict set class_of $name [classify [[dict get $blocks $stage] findInst $name] $stage]
}

# count and area of each class at each stage
set figures [dict create]
foreach stage $stages {
  set block [dict get $blocks $stage]
  set units [$block getDefUnits]
  foreach class [dict keys $class_titles] { dict set figures $stage $class [list 0 0.0] }
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    set class [dict get $class_of [$inst getName]]
    lassign [dict get $figures $stage $class] count sum
    dict set figures $stage $class [list [incr count] [expr {$sum + $cell_area}]]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      set area [expr {$area + $cell_area}]
    }
  }
  set class_cells 0
  set class_area 0.0
  foreach class $classes {
    lassign [dict get $figures $stage $class] count sum
    incr class_cells $count
    set class_area [expr {$class_area + $sum}]
  }
  if {$class_cells != $cells || abs($class_area - $area) > 1e-6} {
    fail "$stage: classes hold $class_cells cells and $class_area um2, the design $cells cells and $area um2"
  }
  dict set figures $stage total [list $cells $area]
}

# reStructuredText simple table, with a first header row whose titles span column groups
proc simple_table {groups names rows} {
  set widths [lmap name $names {string length $name}]
  foreach row $rows {
    set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
  }
  set start 0
  foreach {title span} $groups {
    set end [expr {$start + $span - 1}]
    set room [expr {2 * ($span - 1)}]
    for {set index $start} {$index <= $end} {incr index} { incr room [lindex $widths $index] }
    if {[string length $title] > $room} {
      lset widths $end [expr {[lindex $widths $end] + [string length $title] - $room}]
    }
    set start [expr {$end + 1}]
  }
  set border [join [lmap width $widths {string repeat = $width}] "  "]
  set spans {}
  set titles {}
  set start 0
  foreach {title span} $groups {
    set width [expr {2 * ($span - 1)}]
    for {set index $start} {$index < $start + $span} {incr index} { incr width [lindex $widths $index] }
    lappend spans [string repeat - $width]
    lappend titles [format %-*s $width $title]
    incr start $span
  }
  set lines [list $border [string trimright [join $titles "  "]] [join $spans "  "]]
  foreach row [concat [list $names] $rows] {
    set cells [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach cell [lrange $row 1 end] width [lrange $widths 1 end] { lappend cells [format %*s $width $cell] }
    lappend lines [string trimright [join $cells "  "]]
  }
  set lines [linsert $lines 4 $border]
  lappend lines $border
  return [join $lines \n]
}

set text {}
lappend text "Cell count and area (um2) of $design by class, read from $results by flow/scripts/growth_table.tcl."
lappend text "The share is of the standard cells at each stage. Fill and decap cells and macros are not in the total."
lappend text ""
set groups [list stage 1]
set names [list class]
foreach stage $stages {
  lappend groups [dict get $stage_titles $stage] 3
  lappend names cells um2 %
}
set rows {}
foreach class [concat $classes total fill macro] {
  set row [list [expr {$class eq "total" ? "total" : [dict get $class_titles $class]}]]
  foreach stage $stages {
    lassign [dict get $figures $stage $class] count area
    lassign [dict get $figures $stage total] cells total_area
    set share [expr {$class in {fill macro} ? "" : [format %.1f [expr {100.0 * $area / $total_area}]]}]
    lappend row $count [format %.1f $area] $share
  }
  lappend rows $row
}
lappend text [simple_table $groups $names $rows]

# loads at the ends of hold chains
# A chain ends at a hold buffer that drives no other hold buffer, and its chain is the run of hold
# buffers above it. An end whose loads are of several kinds counts under each of them. Hold buffers
# inside a chain can drive loads of their own besides the next buffer, so the loads of every hold
# buffer are counted as well.
set kinds {{scan input} {flop D} {SRAM write data} {SRAM address} {SRAM, other pins} {lane pins}
  {port buffer} {repair buffer} {output port} {other logic}}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {![string match fake* [$master getName]]} { return {lane pins} }
    if {[regexp {^(wd_in|wdata_in)} $pin]} { return {SRAM write data} }
    if {[regexp {^(addr_in|raddr_in|waddr_in)} $pin]} { return {SRAM address} }
    return {SRAM, other pins}
  }
  switch [dict get $::class_of [$inst getName]] {
    hold { return {hold buffer} }
    port { return {port buffer} }
    place_repair - tree_repair - route_repair {
      if {[string match BUF* [$master getName]]} { return {repair buffer} }
    }
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} { return {scan input} }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]] && $pin eq "D"} { return {flop D} }
  return {other logic}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc hold_chain_ends {block} {
  set figures [dict create]
  set all_buffers 0
  set end_count 0
  foreach inst [$block getInsts] {
    if {[dict get $::class_of [$inst getName]] ne "hold"} continue
    incr all_buffers
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { fail "hold buffer [$inst getName] drives no net" }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [load_kind $iterm] }
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads {output port} }
    }
    if {![llength $loads]} { fail "hold buffer [$inst getName] has no load" }
    foreach kind $loads {
      if {$kind ne "hold buffer"} { dict incr figures $kind,all }
    }
    if {{hold buffer} in $loads} continue
    incr end_count

    set chain {}
    set buffer $inst
    while {$buffer ne ""} {
      lappend chain [$buffer getName]
      set driver [[[input_iterm $buffer] getNet] getFirstOutput]
      set buffer ""
      if {$driver ne "NULL" && [dict get $::class_of [[$driver getInst] getName]] eq "hold"} { set buffer [$driver getInst] }
    }
    foreach kind [lsort -unique $loads] {
      dict incr figures $kind,chains
      foreach name $chain { dict set figures $kind,buffers,$name 1 }
    }
    foreach kind $loads { dict incr figures $kind,loads }
  }
  set result [dict create total,chains $end_count total,buffers $all_buffers]
  foreach kind $::kinds {
    foreach item {loads chains all} {
      dict set result $kind,$item [expr {[dict exists $figures $kind,$item] ? [dict get $figures $kind,$item] : 0}]
    }
    dict set result $kind,buffers [llength [dict keys $figures $kind,buffers,*]]
    dict incr result total,loads [dict get $result $kind,loads]
    dict incr result total,all [dict get $result $kind,all]
  }
  return $result
}

set groups [list stage 1]
set names [list load]
set hold_figures [dict create]
foreach stage {4_cts 6_final} {
  dict set hold_figures $stage [hold_chain_ends [dict get $blocks $stage]]
  lappend groups [dict get $stage_titles $stage] 4
  lappend names {end loads} chains {hold buffers} {all loads}
}
set rows {}
foreach kind [concat $kinds total] {
  set row [list $kind]
  foreach stage {4_cts 6_final} {
    foreach item {loads chains buffers all} { lappend row [dict get $hold_figures $stage $kind,$item] }
  }
  lappend rows $row
}
lappend text ""
lappend text "Loads of the last hold buffer of each chain, the chains that end on each kind of load, their hold buffers, and the loads of"
lappend text "every hold buffer other than hold buffers. A chain whose last buffer drives loads of several kinds is counted under each."
lappend text ""
lappend text [simple_table $groups $names $rows]

# scan links, traced from each scan input back through buffers to the flop before it
proc scan_links {block} {
  set result [dict create]
  foreach group {same other} {
    foreach item {links buffered buffers holds} { dict set result $group,$item 0 }
  }
  foreach item {heads others} { dict set result $item 0 }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/SI is not connected" }
    set buffers 0
    set holds 0
    set source ""
    for {set depth 0} {$depth < 100 && $source eq ""} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source port }
      }
      if {$source ne ""} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { fail "the scan input of [$inst getName] has no driver" }
      set driver_inst [$driver getInst]
      set cell [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        incr buffers
        if {[dict get $::class_of [$driver_inst getName]] eq "hold"} { incr holds }
        set net [[input_iterm $driver_inst] getNet]
      } elseif {[regexp {^(DFF|SDF)} $cell] && [[$driver getMTerm] getName] in {Q QN}} {
        set source $driver_inst
      } else {
        set source other
      }
    }
    if {$source eq ""} { fail "the scan input of [$inst getName] traced through 100 buffers" }
    if {$source eq "port"} { dict incr result heads; continue }
    if {$source eq "other"} { dict incr result others; continue }
    set group [expr {[[[$inst findITerm CLK] getNet] getName] eq [[[$source findITerm CLK] getNet] getName] ? "same" : "other"}]
    dict incr result $group,links
    if {$buffers} { dict incr result $group,buffered }
    dict incr result $group,buffers $buffers
    dict incr result $group,holds $holds
  }
  foreach item {links buffered buffers holds} {
    dict set result total,$item [expr {[dict get $result same,$item] + [dict get $result other,$item]}]
  }
  return $result
}

set groups [list stage 1]
set names [list link]
set scan_figures [dict create]
foreach stage {4_cts 6_final} {
  dict set scan_figures $stage [scan_links [dict get $blocks $stage]]
  lappend groups [dict get $stage_titles $stage] 4
  lappend names links buffered buffers {hold buffers}
}
set rows {}
foreach group {same other total} title {{same leaf} {different leaves} total} {
  set row [list $title]
  foreach stage {4_cts 6_final} {
    foreach item {links buffered buffers holds} { lappend row [dict get $scan_figures $stage $group,$item] }
  }
  lappend rows $row
}
lappend text ""
lappend text "Scan links from a flop's QN to the next scan input, by whether the two flops' clock pins share a leaf net."
lappend text "Buffered links carry at least one buffer. Buffers are all buffers on the links, hold buffers among them."
lappend text ""
lappend text [simple_table $groups $names $rows]
lappend text ""
foreach stage {4_cts 6_final} {
  lappend text [format "%s: %d scan inputs driven from a port, %d from another cell." [dict get $stage_titles $stage] \
    [dict get $scan_figures $stage heads] [dict get $scan_figures $stage others]]
}

file mkdir [file dirname $::env(GROWTH_REPORT)]
set channel [open $::env(GROWTH_REPORT) w]
puts $channel [join $text \n]
close $channel
# line by line, since a single long write came out garbled on the console
foreach line [split [join $text \n] \n] { puts $line }
puts "growth_table: PASS $::env(GROWTH_LEVEL)"
