set started [clock seconds]
set reasons {}
set figures {}
set script_name hold_gap

proc miss {text} {
  lappend ::reasons $text
  puts "hold_gap: miss: $text"
}

proc figure {name value} {
  lappend ::figures "$name=$value"
}

proc verdict {} {
  figure seconds [expr {[clock seconds] - $::started}]
  set session "$::gap_level $::gap_mode $::gap_corner"
  if {$::gap_level eq "table"} { set session table }
  puts "hold_gap: figures $session [join $::figures { }]"
  set last [expr {$::gap_level eq "table" ? "hold_gap: PASS" : "hold_gap: LOADED $session"}]
  if {[llength $::reasons]} { set last "hold_gap: FAIL [join $::reasons {; }]" }
  if {$::gap_level eq "table" && [info exists ::report_file]} {
    set channel [open $::report_file a]
    puts $channel \n$last
    close $channel
  }
  puts $last
  exit [expr {[llength $::reasons] ? 1 : 0}]
}

proc stop {text} {
  miss $text
  verdict
}

proc ps {value} {
  format %.1f $value
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  return $default
}

proc plain {name} {
  string map {\\ {}} $name
}

# the lane of a full name and the name inside it
proc locate {name} {
  if {$::gap_level eq "lane"} { return [list lane [plain $name]] }
  set lane [lane_of $name]
  if {$lane eq "top"} { return [list top [plain $name]] }
  list $lane [plain [string range $name [string length $lane$::divider] end]]
}

# endpoint kinds by cell and pin
proc end_kind {pin} {
  if {[$pin is_top_level_port]} { return output }
  set cell [[[$pin instance] liberty_cell] name]
  regsub {\[\d+\]$} [$pin port_name] {} port
  if {[string match fake* $cell]} {
    switch -- $port {
      wd_in - wdata_in { return sram_data }
      addr_in - raddr_in - waddr_in { return sram_address }
      default { return sram_other }
    }
  }
  if {[string match ICG* $cell]} {
    return [expr {$port eq "ENA" ? "gate_enable" : "gate_$port"}]
  }
  switch -- $port {
    D { return d }
    SI { return si }
    SE { return se }
  }
  return other_$port
}

# lane input ports by interface
proc port_group {port} {
  switch -regexp -- $port {
    {^ring_(in_valid|in_head|in_data|out_busy)} { return ring }
    {^(bin_data|bin_valid|ret_ready)} { return west }
    {^scan_in} { return scan }
    {^clk_core$} { return clock }
  }
  return east
}

# The clock arrives at a launching register or SRAM at the early arrival of its clock pin. A port
# launches at its own arrival, which is the reference register's clock with no input delay.
# The arrivals are read before any filtered search, because reading one afterwards starts a new
# search, which frees the path ends still in use.
proc launch_clocks {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[$pin port_name] eq "wclk"} continue
    set value [get_property $pin arrival_min_rise]
    if {[string is double -strict $value]} { dict set arrivals [plain [sta::get_full_name [$pin instance]]] $value }
  }
  return $arrivals
}

proc launch_clock {start arrival} {
  if {[$start is_top_level_port]} { return $arrival }
  set name [plain [sta::get_full_name [$start instance]]]
  expr {[dict exists $::launch_arrivals $name] ? [dict get $::launch_arrivals $name] : $arrival}
}

# hold path ends, one per endpoint in the scope's lane, or in any lane for an empty scope
# Each row holds the slack, the data arrival and required times, the launch clock latency, the arrival
# at the startpoint, the capture clock latency and the library's hold margin.
proc record {scope group query_args} {
  set ends [sta::find_timing_paths -path_delay min {*}$query_args -group_path_count 100000000 -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    lassign [locate [sta::get_full_name [$end pin]]] lane local
    if {$lane eq "top" || ($scope ne "" && $lane ne $scope)} continue
    lassign [locate [sta::get_full_name [get_property $end startpoint]]] start_lane start
    if {$start_lane ne $lane} { set start "^[expr {$start_lane eq "top" ? "" : "[plain $start_lane]/"}]$start" }
    set slack [format %.3f [sta::time_sta_ui [$end slack]]]
    set key $lane,$local
    if {[dict exists $found $key] && [lindex [dict get $found $key] 5] <= $slack} continue
    set start_arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
    set row [list [plain $lane] $group $local [end_kind [$end pin]] $start $slack]
    foreach value [list [$end data_arrival_time] [$end data_required_time]] {
      lappend row [format %.3f [sta::time_sta_ui $value]]
    }
    lappend row [format %.3f [launch_clock [get_property $end startpoint] $start_arrival]] [format %.3f $start_arrival]
    foreach value [list [$end target_clk_delay] [$end margin]] {
      lappend row [format %.3f [sta::time_sta_ui $value]]
    }
    dict set found $key $row
  }

  # worst path of the group in each lane
  set worst {}
  dict for {key row} $found {
    set lane [lindex $row 0]
    if {![dict exists $worst $lane] || [lindex $row 5] < [lindex [dict get $worst $lane] 5]} { dict set worst $lane $row }
  }
  foreach end $ends {
    lassign [locate [sta::get_full_name [$end pin]]] lane local
    set lane [plain $lane]
    if {![dict exists $worst $lane] || [$end is_unconstrained]} continue
    set row [dict get $worst $lane]
    if {$local ne [lindex $row 2] || [format %.3f [sta::time_sta_ui [$end slack]]] != [lindex $row 5]} continue
    puts $::paths "# $lane $group"
    puts $::paths [capture { sta::report_path_end $end }]
    dict unset worst $lane
  }

  foreach row [dict values $found] {
    puts $::rows [join [lmap value $row { format %s $value }] \t]
  }
  incr ::end_counts($group) [dict size $found]
  return [dict size $found]
}

# clock at the lane's port
# The slew and latency at the loads of the lane's clk_core net, which the lane's own tree starts from.
proc clock_loads {lane pin} {
  set loads [$pin connected_pin_iterator]
  while {[$loads has_next]} {
    set load [$loads next]
    if {![$load is_leaf] || [sta::pin_direction $load] ne "input"} continue
    lassign [locate [sta::get_full_name $load]] load_lane name
    if {$load_lane ne $lane} continue
    set values {}
    foreach property {slew_max slew_min arrival_max_rise arrival_min_rise} {
      set value [get_property $load $property]
      lappend values [expr {[string is double -strict $value] ? [format %.3f $value] : "-"}]
    }
    puts $::clocks [join [concat [list [plain $lane] $name] $values] \t]
  }
  $loads finish
}

proc read_rows {file} {
  set channel [open $file]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  return [lsearch -all -inline -not -exact $rows {}]
}

# the class of a path by its startpoint group and endpoint kind
proc path_class {group kind} {
  if {$group eq "all"} { return "every endpoint" }
  if {$group in {ring west east scan}} { return "from $group inputs" }
  set from [expr {$group eq "sram" ? "SRAM read" : "register"}]
  switch -glob -- $kind {
    d { return "$from to D" }
    si { return "scan shift into SI" }
    sram_data { return "into SRAM write data" }
    sram_address { return "into SRAM address" }
    sram_other { return "into SRAM other pins" }
    gate_enable { return "into clock gate enable" }
    output { return "$from to lane output" }
  }
  return "$from to $kind"
}

proc nearest_rank {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  lindex $sorted $index
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# The parts of a gap: launch less capture clock latency, clock to output (or the input delay at a
# port), data delay, the rest of the required time (uncertainty less the reconvergence credit) and
# the hold margin. Each is the flat figure less the alone one, signed so that the parts add up to the gap.
proc gap_parts {alone flat} {
  foreach row [list $alone $flat] side {alone flat} {
    lassign [lrange $row 6 11] arrival required launch start capture margin
    set part($side) [list [expr {$launch - $capture}] [expr {$start - $launch}] [expr {$arrival - $start}] \
                       [expr {$capture + $margin - $required}] [expr {-$margin}]]
  }
  lmap flat_part $part(flat) alone_part $part(alone) { expr {$flat_part - $alone_part} }
}

proc table {} {
  set sessions [setting HOLD_GAP_SESSIONS "func_SS func_FF shift_SS shift_FF"]
  set report_file [setting HOLD_GAP_REPORT $::out_dir/hold_gap.txt]
  file mkdir [file dirname $report_file]
  write_text $report_file ""
  set ::report_file $report_file
  set text ""
  set summary ""
  set unmatched_total 0

  foreach session $sessions {
    lassign [split $session _] mode corner
    set loaded 1
    foreach level {lane flat} {
      set log $::out_dir/${level}_$session.log
      set last ""
      if {[file readable $log]} {
        set channel [open $log]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        set last [lindex $lines end]
      }
      if {$last ne "hold_gap: LOADED $level $mode $corner"} {
        miss "$level session $session did not load fully: [expr {$last eq "" ? "no log $log" : $last}]"
        set loaded 0
      }
      foreach file {ends.tsv clock.tsv ports.tsv} {
        if {![file readable $::out_dir/${level}_$session/$file]} {
          miss "$level session $session wrote no $file"
          set loaded 0
        }
      }
    }
    if {!$loaded} {
      append text "\n$mode $corner: not tabled, a session did not load\n"
      continue
    }

    # endpoints by lane, class and name
    array unset class_rows
    set lanes {}
    foreach level {lane flat} {
      foreach row [read_rows $::out_dir/${level}_$session/ends.tsv] {
        lassign $row lane group endpoint kind
        set class [path_class $group $kind]
        set key [list $level $lane $class]
        if {$level eq "flat" && $lane ni $lanes} { lappend lanes $lane }
        if {![info exists class_rows($key)]} { set class_rows($key) {} }
        if {[dict exists $class_rows($key) $endpoint] && [lindex [dict get $class_rows($key) $endpoint] 5] <= [lindex $row 5]} continue
        dict set class_rows($key) $endpoint $row
      }
    }
    set lanes [lsort -dictionary $lanes]
    set ports {}
    foreach row [read_rows $::out_dir/flat_$session/ports.tsv] {
      lassign $row lane port value slack
      dict set ports $lane $port [list $value $slack]
    }
    set classes {}
    foreach key [array names class_rows] { lappend classes [lindex $key 2] }
    set order {"every endpoint" "register to D" "scan shift into SI" "SRAM read to D" "into SRAM write data" \
               "into SRAM address" "into SRAM other pins" "into clock gate enable" "from ring inputs" \
               "from west inputs" "from east inputs" "from scan inputs"}
    set classes [concat [lmap class $order { expr {$class in $classes ? $class : [continue]} }] \
                   [lsort [lmap class [lsort -unique $classes] { expr {$class in $order ? [continue] : $class} }]]]

    append text "\n$mode $corner\n\n"
    append text [format "%-26s %-22s %6s %8s %8s %8s %8s %8s %8s %8s %6s\n" class lane ends \
                   "alone" "flat" "gap min" "p5" "median" "p95" "max" unmatched]
    set gaps_all {}
    set reasons_seen {}
    set unexplained {}
    set parts_text ""
    foreach class $classes {
      set class_parts {}
      foreach lane $lanes {
        set alone [expr {[info exists class_rows([list lane lane $class])] ? $class_rows([list lane lane $class]) : {}}]
        set flat [expr {[info exists class_rows([list flat $lane $class])] ? $class_rows([list flat $lane $class]) : {}}]
        set gaps {}
        set worst_alone ""
        set worst_flat ""
        set worst_output ""
        set unmatched 0
        dict for {endpoint row} $alone {
          set slack [lindex $row 5]
          if {[lindex $row 3] eq "output" && ($worst_output eq "" || $slack < $worst_output)} { set worst_output $slack }
          if {![dict exists $flat $endpoint]} {
            # a reason for every endpoint timed alone only
            set start [lindex $row 4]
            set reason ""
            if {[lindex $row 3] eq "output"} {
              set reason "lane output port, whose path ends in the top"
            } elseif {[string match "from *" $class] && [dict exists $ports $lane $start]} {
              lassign [dict get $ports $lane $start] value through
              if {$value in {0 1}} {
                set reason "its start $start is tied to $value in the top"
              } elseif {$through eq "none"} {
                set reason "its start [regsub {\[\d+\]$} $start {}] has no timed hold path in flat timing"
              }
            }
            if {$reason eq ""} {
              dict lappend unexplained "$lane, $class, timed alone only" $endpoint
            } else {
              dict incr reasons_seen $reason
            }
            incr unmatched
            continue
          }
          set flat_row [dict get $flat $endpoint]
          if {$worst_alone eq "" || $slack < $worst_alone} { set worst_alone $slack }
          if {$worst_flat eq "" || [lindex $flat_row 5] < $worst_flat} { set worst_flat [lindex $flat_row 5] }
          set gap [expr {[lindex $flat_row 5] - $slack}]
          lappend gaps $gap
          lappend class_parts [gap_parts $row $flat_row]
          if {$class ne "every endpoint"} {
            lappend gaps_all [list $gap $lane $class $endpoint [lindex $row 4] [lindex $flat_row 4] $slack [lindex $flat_row 5] \
                               [gap_parts $row $flat_row]]
          }
        }
        dict for {endpoint row} $flat {
          if {![dict exists $alone $endpoint]} {
            dict lappend unexplained "$lane, $class, timed in flat timing only" $endpoint
            incr unmatched
          }
        }
        incr unmatched_total $unmatched
        set gaps [lsort -real $gaps]
        set stats [expr {[llength $gaps] ? [list [lindex $gaps 0] [nearest_rank $gaps 0.05] [nearest_rank $gaps 0.5] \
                                              [nearest_rank $gaps 0.95] [lindex $gaps end]] : {- - - - -}}]
        append text [format "%-26s %-22s %6d %8s %8s %8s %8s %8s %8s %8s %6d\n" $class $lane [llength $gaps] \
                       [expr {$worst_alone eq "" ? "-" : [ps $worst_alone]}] [expr {$worst_flat eq "" ? "-" : [ps $worst_flat]}] \
                       {*}[lmap value $stats { expr {$value eq "-" ? "-" : [ps $value]} }] $unmatched]
        if {$class eq "every endpoint"} {
          append summary [format "%-6s %-6s %-22s %8s %8s %12s\n" $mode $corner $lane \
                            {*}[lmap value [list $worst_alone $worst_flat $worst_output] { expr {$value eq "" ? "-" : [ps $value]} }]]
        }
      }
      if {[llength $class_parts]} {
        set means [lmap index {0 1 2 3 4} { mean [lmap parts $class_parts { lindex $parts $index }] }]
        append parts_text [format "%-26s %6d %8s %8s %8s %8s %8s %8s\n" $class [llength $class_parts] \
                             [ps [tcl::mathop::+ {*}$means]] {*}[lmap value $means { ps $value }]]
      }
    }

    dict for {what endpoints} $unexplained {
      miss "$mode $corner $what: [llength $endpoints] endpoints with no known reason, first [lindex $endpoints 0]"
      dict incr reasons_seen "no known reason ($what)" [llength $endpoints]
    }

    append text "\nmean parts of the gap over the lanes (ps)\n"
    append text [format "%-26s %6s %8s %8s %8s %8s %8s %8s\n" class ends gap skew "clk-q" data crpr margin]
    append text $parts_text
    if {[dict size $reasons_seen]} {
      append text "\nunmatched endpoints, counted once in each lane and class\n"
      dict for {reason count} $reasons_seen {
        append text [format "%6d  %s\n" $count $reason]
      }
    }

    append text "\nlargest gaps\n"
    foreach entry [lrange [lsort -real -index 0 $gaps_all] 0 9] {
      lassign $entry gap lane class endpoint alone_start flat_start alone_slack flat_slack parts
      append text [format "%7s  %s, %s\n         end %s\n         start alone %s, flat %s\n         slack %s alone, %s flat, parts: skew %s, clk-q %s, data %s, crpr %s, margin %s\n" \
                     [ps $gap] $lane $class $endpoint $alone_start $flat_start [ps $alone_slack] [ps $flat_slack] \
                     {*}[lmap value $parts { ps $value }]]
    }

    # clock at the lane's port
    append text "\nclock at the loads of the lane's clk_core port (ps)\n"
    append text [format "%-22s %-34s %8s %8s %8s %8s\n" lane load "slew max" "slew min" "arr max" "arr min"]
    foreach level {lane flat} {
      foreach row [read_rows $::out_dir/${level}_$session/clock.tsv] {
        append text [format "%-22s %-34s %8s %8s %8s %8s\n" {*}$row]
      }
    }
  }

  set header "hold slack inside each lane, alone against flat timing\n\n"
  append header "sessions: [join $sessions {, }]\n"
  append header "gap = flat slack less alone slack, per endpoint; a negative gap reads worse in flat timing\n"
  append header "worst slacks are over the endpoints timed both alone and flat\n"
  append header "\nworst hold inside the lane (ps), and at its output ports alone\n"
  append header [format "%-6s %-6s %-22s %8s %8s %12s\n" mode corner lane alone flat "outputs"]
  write_text $report_file $header$summary$text
  puts -nonewline $header$summary$text
  figure unmatched $unmatched_total
}

if {[catch {

source [file join [file dirname [info script]] sta_load.tcl]

# settings
set gap_level [setting HOLD_GAP_LEVEL -]
set gap_mode [setting HOLD_GAP_MODE -]
set gap_corner [setting HOLD_GAP_CORNER -]
if {$gap_level ni {lane flat table}} { stop "HOLD_GAP_LEVEL must be lane, flat or table, not $gap_level" }
set out_dir [setting HOLD_GAP_OUT]
if {$out_dir eq ""} { stop "not set: HOLD_GAP_OUT" }
file mkdir $out_dir

if {$gap_level eq "table"} {
  table
  verdict
}

if {$gap_mode ni {func shift}} { stop "unknown mode $gap_mode" }
if {$gap_corner ni {SS FF}} { stop "unknown corner $gap_corner" }
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lib_dir [setting HOLD_GAP_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set lane_netlist [setting HOLD_GAP_LANE_NETLIST]
set lane_spefs [setting HOLD_GAP_LANE_SPEF]
sta::set_thread_count [setting HOLD_GAP_THREADS 1]

if {$gap_level eq "lane"} {
  set sdc_file [setting HOLD_GAP_LANE_SDC constraints/cabac_lane.$gap_mode.sdc]
  set libs [corner_libraries $lib_dir $gap_corner]
  set lane_spef [lindex $lane_spefs 0]
  set missing_files {}
  foreach file [concat $libs [list $lane_netlist $lane_spef $sdc_file]] {
    if {$file eq "" || ![file readable $file]} { lappend missing_files [expr {$file eq "" ? "(lane netlist or SPEF not set)" : $file}] }
  }
  if {[llength $missing_files]} { stop "missing [join [lsort -unique $missing_files] {, }]" }
  lassign [spef_header $lane_spef] design
  if {$design ne "cabac_lane"} { stop "$lane_spef is the SPEF of $design" }

  read_libraries $libs $out_dir
  link_netlists cabac_lane [list $lane_netlist] $out_dir
  set lane_names {}
  set divider /
  check_unlinked $out_dir
  read_parasitics $lane_spef $out_dir
  drop_spef_copies

  # constraints as sign-off reads them
  set ::clock_tree_built 1
  if {[catch { read_sdc $sdc_file } sdc_message]} { stop "$sdc_file: $sdc_message" }

  # Sign-off's inserted-logic entry holds the scan enable low in the functional mode, as flat timing does.
  if {$gap_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }

  propagate_clocks
} else {
  set flat_mode $gap_mode
  set flat_corner $gap_corner
  set top_netlist [setting HOLD_GAP_TOP_NETLIST]
  set top_spef [setting HOLD_GAP_TOP_SPEF]
  set sdc_file [setting HOLD_GAP_TOP_SDC constraints/livenza_cabac.$gap_mode.sdc]
  foreach {name value} [list HOLD_GAP_TOP_NETLIST $top_netlist HOLD_GAP_TOP_SPEF $top_spef HOLD_GAP_LANE_NETLIST $lane_netlist \
                          HOLD_GAP_LANE_SPEF $lane_spefs] {
    if {$value eq ""} { stop "not set: $name" }
  }
  source [file join [file dirname [info script]] flat_load.tcl]
}

# hold slack of every endpoint
set rows [open $out_dir/ends.tsv w]
set paths [open $out_dir/paths.rpt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 0 1 0 1 1 1 0 0
sta::set_report_path_no_split 0

set worst [worst_slack -min]
if {![string is double -strict $worst] || abs($worst) > 1e6} { stop "no hold path was timed" }
set launch_arrivals [launch_clocks]
if {![record "" all {}]} { miss "no hold endpoint inside a lane" }

# startpoints of each lane
set sram_cells {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}
set scopes [expr {$gap_level eq "lane" ? {lane} : $lane_names}]
foreach scope $scopes {
  foreach group {register sram ring west east scan} { set start_pins($scope,$group) {} }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set scope [lindex [locate [sta::get_full_name $pin]] 0]
  if {$scope eq "top"} continue
  set cell [[[$pin instance] liberty_cell] name]
  lappend start_pins($scope,[expr {$cell in $sram_cells ? "sram" : "register"}]) $pin
}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || [$cell name] ni $sram_cells} continue
  set scope [lindex [locate [sta::get_full_name $instance]] 0]
  if {$scope eq "top"} continue
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] in {clk rclk wclk} && $pin ni $start_pins($scope,sram)} { lappend start_pins($scope,sram) $pin }
  }
  $pins finish
}

set clocks [open $out_dir/clock.tsv w]
if {$gap_level eq "lane"} {
  foreach port [all_inputs] {
    set group [port_group [get_full_name $port]]
    if {$group eq "clock"} {
      clock_loads lane [sta::get_port_pin_error port $port]
      continue
    }
    lappend start_pins(lane,$group) $port
  }
} else {
  foreach lane $lanes {
    lassign $lane name instance
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] ne "input"} continue
      set group [port_group [$pin port_name]]
      if {$group eq "clock"} {
        clock_loads $name $pin
        continue
      }
      lappend start_pins($name,$group) $pin
    }
    $pins finish
  }
}
close $clocks

# hold slack by startpoint group
# Inside the lane the paths start at its registers or its SRAMs. From outside they enter through
# one of the lane's input ports, which alone are the startpoints themselves.
foreach scope $scopes {
  foreach group {register sram ring west east scan} {
    set pins $start_pins($scope,$group)
    if {![llength $pins]} {
      miss "$scope has no startpoint of group $group"
      continue
    }
    set way [expr {$gap_level eq "flat" && $group in {ring west east scan} ? "-through" : "-from"}]
    record $scope $group [list $way $pins]
  }
}
close $rows
close $paths
foreach group {all register sram ring west east scan} {
  if {[info exists end_counts($group)]} { figure ${group}_ends $end_counts($group) }
}

# lane inputs, held constant or not, and the worst hold slack of a path through each
# A hierarchical pin has no timing of its own, so both are read at the loads inside the lane.
set ports [open $out_dir/ports.tsv w]
foreach scope $scopes {
  foreach group {ring west east scan} {
    foreach pin $start_pins($scope,$group) {
      if {$gap_level eq "lane"} { set pin [sta::get_port_pin_error port $pin] }
      set name [expr {$gap_level eq "lane" ? [get_full_name $pin] : [$pin port_name]}]
      set values {}
      set slack none
      set loads [$pin connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {![$load is_leaf] || [sta::pin_direction $load] ne "input"} continue
        if {[lindex [locate [sta::get_full_name $load]] 0] ne $scope} continue
        lappend values [sta::pin_sim_logic_value $load]
        set value [get_property $load slack_min]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "none" || $value < $slack)} { set slack $value }
      }
      $loads finish
      set value [expr {[llength [lsort -unique $values]] == 1 ? [lindex $values 0] : "X"}]
      puts $ports [join [list [plain $scope] [plain $name] $value [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]] \t]
    }
  }
}
close $ports

check_annotation $out_dir
verdict

} message]} {
  if {[info exists ::gap_level]} { stop "error: $message" }
  puts "hold_gap: FAIL error: $message"
  exit 1
}
