# routing ECO of the routed top, a stage of its own between detailed routing and fill
# The detailed router's last report names the violations it left. Each signal net named there is
# routed again with every other net held as it is, and the router's checker then looks at the windows
# around the rerouted nets (eco_passes.tcl). A supply net is never rerouted: an error at one is
# covered by a blockage, so that the signal net routes away from it. Then lane_clock_trim.tcl sets
# the threshold flavor of each lane's clock buffers. The
# stage works on a copy and replaces 5_2_route.odb only when every step has ended.
set stage_start [clock seconds]
set script_dir [file dirname [info script]]
set routed $::env(RESULTS_DIR)/5_2_route.odb
set work $::env(RESULTS_DIR)/5_2_route_eco.odb
set summary_path $::env(REPORTS_DIR)/5_route_eco.rpt
set passes 5
source [file join $script_dir eco_passes.tcl]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# router report: violation type, sources and box in um on a layer
proc read_router_report {path} {
  if {![file exists $path]} { error "route eco: no router report $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set errors {}
  foreach {all rule sources x_low y_low x_high y_high layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} { lappend nets [plain $name] }
    }
    lappend errors [list [list $layer $x_low $y_low $x_high $y_high] [string trim $rule] $nets]
  }
  # Every error in the report must have been read.
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count != [llength $errors]} { error "route eco: read [llength $errors] of $count errors in $path" }
  return $errors
}

set errors [read_router_report $::env(REPORTS_DIR)/5_route_drc.rpt]
set summary [open $summary_path.part w]
puts $summary "routing ECO of [file tail $routed]"
puts $summary "router errors after detailed routing: [llength $errors]"

# supply nets are held, every other net named in an error is routed again
set supplies {}
foreach name [split $::env(ROUTE_ECO_SUPPLIES) " "] {
  if {$name ne ""} { dict set supplies $name 1 }
}
set places [dict create]
set signal_nets [dict create]
foreach error $errors {
  lassign $error place rule nets
  set signals {}
  foreach name $nets {
    if {![dict exists $supplies $name]} {
      lappend signals $name
      dict set signal_nets $name 1
    }
  }
  if {![llength $signals]} {
    puts $summary "left: $rule on [lindex $place 0] at [lrange $place 1 2] between supply nets [join $nets { and }]"
    continue
  }
  # the router writes one error once for each of its passes over a tile, so equal places are merged
  dict set places $place [list $rule $signals $nets]
}

file copy -force $routed $work
set ::env(ECO_ODB) $work
set markers 0
if {![dict size $places]} {
  puts $summary "no error names a signal net, and no net is routed again"
} else {
  set nets_path $::env(RESULTS_DIR)/5_route_eco_nets.txt
  set channel [open $nets_path w]
  foreach name [dict keys $signal_nets] { puts $channel $name }
  close $channel
  set markers_path $::env(REPORTS_DIR)/5_route_eco_markers_0.txt
  set channel [open $markers_path w]
  dict for {place entry} $places {
    lassign $entry rule signals nets
    puts $channel [list $place $rule $signals $nets]
    puts $summary "error: $rule on [lindex $place 0] at [lrange $place 1 2] between [join $nets { and }]"
  }
  close $channel

  set ::env(ECO_NETS) $nets_path
  set markers [eco_repair_passes $markers_path $::env(REPORTS_DIR)/5_route_eco $passes $summary]
  puts $summary "rerouted nets: [join [split [string trim [read [open $nets_path]]] "\n"]]"
  # The rerouted copy goes on unless it has more errors than the router left.
  if {$markers > [dict size $places]} {
    file copy -force $routed $work
    puts $summary "the rerouted copy has more errors and is dropped"
  }
}

# lane clocks at both corners
proc read_trim_table {path} {
  set found [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 5} { error "route eco: unread line in $path: $line" }
    lassign $line lane buffers masters choice offset
    dict set found $lane buffers $buffers
    dict set found $lane masters $masters
    dict set found $lane current [lmap master $masters {regsub {^.*_ASAP7_75t_} $master ""}]
    dict set found $lane offsets $choice $offset
  }
  close $channel
  if {![dict size $found]} { error "route eco: no lane in $path" }
  return $found
}

set corners {slow fast}
set trim_tables [dict create]
set ::env(TRIM_STEP) measure
foreach corner $corners {
  set ::env(CORNERS) $corner
  set ::env(TRIM_INSERTION) [string map [list _slow.txt _$corner.txt] $::env(LANE_CLOCK_FILE)]
  set ::env(TRIM_TABLE) $::env(REPORTS_DIR)/5_route_eco_trim_$corner.txt
  exec {*}$::env(OPENROAD_CMD) -no_splash [file join $script_dir lane_clock_trim.tcl] >@ stdout 2>@ stderr
  dict set trim_tables $corner [read_trim_table $::env(TRIM_TABLE)]
}

# Each lane takes the flavors whose worse corner lies nearest the mean, when that gains a picosecond.
set choices {}
dict for {lane entry} [dict get $trim_tables slow] {
  set current [dict get $entry current]
  set best ""
  dict for {choice offset} [dict get $entry offsets] {
    set worst 0.0
    set offsets {}
    foreach corner $corners {
      set value [dict get $trim_tables $corner $lane offsets $choice]
      lappend offsets $value
      set worst [expr {max($worst, abs($value))}]
    }
    set changes [llength [lmap old $current new $choice {if {$old eq $new} continue; set new}]]
    if {$choice eq $current} { set kept [list $worst $offsets] }
    if {$best eq "" || $worst < [lindex $best 0] - 1e-6 || (abs($worst - [lindex $best 0]) < 1e-6 && $changes < [lindex $best 3])} {
      set best [list $worst $choice $offsets $changes]
    }
  }
  if {[lindex $kept 0] - [lindex $best 0] < 1.0} { set best [list [lindex $kept 0] $current [lindex $kept 1] 0] }
  lassign $best worst choice offsets
  puts $summary "lane clock: $lane at [join [lindex $kept 1] { and }] ps (slow, fast) with flavors [join $current], [join $offsets { and }] ps with [join $choice]"
  foreach buffer [dict get $entry buffers] master [dict get $entry masters] old $current new $choice {
    if {$old ne $new} { lappend choices [list $buffer [regsub {(L|R|SL)$} $master $new]] }
  }
}
set ::env(TRIM_CHOICES) $::env(RESULTS_DIR)/5_route_eco_trim.txt
set channel [open $::env(TRIM_CHOICES) w]
foreach choice $choices { puts $channel $choice }
close $channel
if {[llength $choices]} {
  set ::env(TRIM_STEP) apply
  exec {*}$::env(OPENROAD_CMD) -no_splash [file join $script_dir lane_clock_trim.tcl] >@ stdout 2>@ stderr
  puts $summary "lane clock: [llength $choices] buffers take another flavor: [join [lmap choice $choices {join $choice { -> }}] {, }]"
} else {
  puts $summary "lane clock: no buffer changes"
}

file rename -force $work $routed
puts $summary "5_2_route.odb replaced by the stage's copy"
puts $summary "minutes: [expr {([clock seconds] - $stage_start) / 60}]"
close $summary
file rename -force $summary_path.part $summary_path
puts "route eco: [expr {[clock seconds] - $stage_start}] s"
