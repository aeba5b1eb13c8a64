set started [clock seconds]
set reasons {}
set figures {}

proc miss {text} {
  lappend ::reasons $text
  puts "flat_timing: miss: $text"
}

proc figure {name value} {
  lappend ::figures "$name=$value"
}

proc verdict {} {
  figure seconds [expr {[clock seconds] - $::started}]
  puts "flat_timing: figures $::flat_mode $::flat_corner [join $::figures { }]"
  if {[llength $::reasons]} {
    puts "flat_timing: FAIL [join $::reasons {; }]"
    exit 1
  }
  puts "flat_timing: PASS $::flat_mode $::flat_corner [join $::figures { }]"
  exit 0
}

proc stop {text} {
  miss $text
  verdict
}

proc ps {value} {
  format %.1f $value
}

proc holds_path {file} {
  if {![file readable $file]} { return 0 }
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text
}

set script_name flat_timing

if {[catch {

source [file join [file dirname [info script]] sta_load.tcl]

# settings
set missing_settings {}
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing_settings $name }
}
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "-"}]
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "-"}]
if {[llength $missing_settings]} { stop "not set: [join $missing_settings {, }]" }
if {$flat_mode ni {func shift}} { stop "unknown mode $flat_mode" }
if {$flat_corner ni {SS FF}} { stop "unknown corner $flat_corner" }

set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spefs $::env(FLAT_LANE_SPEF)
set out_dir $::env(FLAT_OUT)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/livenza_cabac.$flat_mode.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir [expr {[info exists ::env(FLAT_LIB_DIR)] ? $::env(FLAT_LIB_DIR) : "$flow_home/platforms/asap7/lib/NLDM"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
file mkdir $out_dir
sta::set_thread_count $threads

source [file join [file dirname [info script]] flat_load.tcl]

# slack
foreach {side kind} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    miss "no $kind path was timed"
    continue
  }
  figure ${kind}_wns [ps $worst]
  figure ${kind}_tns [ps $total]
  if {$worst < 0} { miss "$kind WNS [ps $worst] ps, TNS [ps $total] ps" }

  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {hier_pins slew cap fanout} -digits 1 > $out_dir/$kind.rpt
  if {![holds_path $out_dir/$kind.rpt]} { miss "$kind.rpt holds no path" }

  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  set endpoint_count [llength $ends]
  figure ${kind}_endpoints $endpoint_count
  if {!$endpoint_count} { miss "no $kind endpoint found" }
  set ends_by_kind($kind) $ends
}

# worst hold ending inside a lane
set lane_hold ""
if {[info exists ends_by_kind(hold)]} {
  foreach end $ends_by_kind(hold) {
    set endpoint [sta::get_full_name [$end pin]]
    if {[lane_of $endpoint] ne "top"} {
      set lane_hold [sta::time_sta_ui [$end slack]]
      report_checks -path_delay min -to [$end pin] -format full_clock_expanded \
        -fields {hier_pins slew cap fanout} -digits 1 > $out_dir/hold_lane.rpt
      if {![holds_path $out_dir/hold_lane.rpt]} { miss "hold_lane.rpt holds no path" }
      puts "flat_timing: worst hold inside a lane [ps $lane_hold] ps at $endpoint"
      break
    }
  }
}
if {$lane_hold eq ""} {
  miss "no hold path ends inside a lane"
} else {
  figure lane_hold [ps $lane_hold]
}

# paths across a lane boundary
# One path is counted for each endpoint that a path through a lane port reaches, with that path's slack.
set boundary {}
foreach lane $lanes {
  set pins [[lindex $lane 1] pin_iterator]
  while {[$pins has_next]} { lappend boundary [$pins next] }
  $pins finish
}
set crossing_text ""
foreach {side kind} {max setup min hold} {
  set ends [sta::find_timing_paths -through $boundary -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    miss "no $kind path crosses a lane boundary"
    continue
  }
  set worst ""
  array unset pairs
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set from [lane_of [sta::get_full_name [get_property $end startpoint]]]
    set to [lane_of [sta::get_full_name [$end pin]]]
    set pair "$from -> $to"
    if {![info exists pairs($pair)]} { set pairs($pair) [list 0 $slack] }
    lassign $pairs($pair) count pair_worst
    set pairs($pair) [list [incr count] [expr {min($pair_worst, $slack)}]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  figure ${kind}_crossing [llength $ends]
  figure ${kind}_crossing_wns [ps $worst]
  append crossing_text "$kind: [llength $ends] paths, worst slack [ps $worst] ps\n"
  foreach pair [lsort -dictionary [array names pairs]] {
    lassign $pairs($pair) count pair_worst
    append crossing_text [format "  %-44s %7d %9s ps\n" $pair $count [ps $pair_worst]]
  }
}
write_text $out_dir/crossing.rpt $crossing_text
puts -nonewline $crossing_text

# lane clock insertion
# The lane's port budgets count from the top's mean arrival, so each lane's registers must be clocked
# within 15 ps of it (specification, section Lane clock insertion).
set insertion_limit 15.0
set insertion_text ""
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals clk_core]} {
  miss "no propagated clk_core arrival at any register"
} else {
  array unset sums
  dict for {pin corners} [dict get $arrivals clk_core] {
    set region [lane_of [sta::get_full_name $pin]]
    set time [sta::time_sta_ui [lindex $corners 1]]
    if {![info exists sums($region)]} { set sums($region) {0 0.0} }
    lassign $sums($region) count sum
    set sums($region) [list [incr count] [expr {$sum + $time}]]
  }
  if {![info exists sums(top)]} {
    miss "no top register on clk_core"
  } else {
    lassign $sums(top) count sum
    set top_mean [expr {$sum / $count}]
    append insertion_text [format "%-20s %6d registers  mean %7s ps\n" top $count [ps $top_mean]]
    set widest 0.0
    set lane_means [dict create]
    foreach lane $lane_names {
      if {![info exists sums($lane)]} {
        miss "no register of $lane on clk_core"
        continue
      }
      lassign $sums($lane) count sum
      dict set lane_means $lane [expr {$sum / $count}]
      set offset [expr {$sum / $count - $top_mean}]
      if {abs($offset) > abs($widest)} { set widest $offset }
      append insertion_text [format "%-20s %6d registers  mean %7s ps  offset %6s ps\n" $lane $count [ps [expr {$sum / $count}]] [ps $offset]]
      if {abs($offset) > $insertion_limit} { miss "$lane clocked [ps $offset] ps from the top's mean arrival" }
    }
    figure lane_insertion [ps $widest]
  }
}
write_text $out_dir/insertion.rpt $insertion_text
puts -nonewline $insertion_text

if {[info exists lane_means]} {
  source [file join [file dirname [info script]] lane_budgets.tcl]
} else {
  miss "lane hold budgets not checked, since no lane's register mean is known"
}

check_annotation $out_dir

# constraint coverage
# Port delays are left to the top's sign-off, which bounds rst_core_n by set_max_delay alone.
set text [capture { check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks }]
write_text $out_dir/check_setup.rpt $text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
figure unconstrained $unconstrained
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> warning]} { miss "check_setup: $warning" }
}

verdict

} message]} {
  if {[info exists ::flat_mode]} { stop "error: $message" }
  puts "flat_timing: FAIL error: $message"
  exit 1
}
