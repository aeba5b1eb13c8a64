source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set units [$block getDefUnits]
set touched [read_net_list $::env(ECO_NETS)]
set rerouted_names [dict create]
dict for {name net} $touched {
  dict set rerouted_names [plain $name] 1
}

# windows around the rerouted nets
set margin [expr {2 * $units}]
set windows {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set x_min ""
  foreach shape [wire_shapes $net $wire] {
    lassign [lrange $shape end-3 end] left bottom right top
    if {$x_min eq ""} {
      lassign [list $left $bottom $right $top] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, $left)}]
    set y_min [expr {min($y_min, $bottom)}]
    set x_max [expr {max($x_max, $right)}]
    set y_max [expr {max($y_max, $top)}]
  }
  lappend windows [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
}

set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach window $windows {
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      set other [lindex $next $index]
      if {[overlap $window $other]} {
        lassign $window a_left a_bottom a_right a_top
        lassign $other b_left b_bottom b_right b_top
        lset next $index [list [expr {min($a_left, $b_left)}] [expr {min($a_bottom, $b_bottom)}] \
                               [expr {max($a_right, $b_right)}] [expr {max($a_top, $b_top)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend next $window }
  }
  set windows $next
}

# router's checker in each window
# Markers that name no rerouted net are left out: the checker also reports false ones at the edges
# of its own tiles, and the A0 wiring around them passed sign-off.
set found [dict create]
set index 0
foreach window $windows {
  set report $::env(ECO_MARKERS).$index.rpt
  drt::check_drc -box $window -output_file $report -marker_name eco_check_$index
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {all rule sources x_low y_low x_high y_high layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} { lappend nets [plain $name] }
    }
    set rerouted {}
    foreach name $nets {
      if {[dict exists $rerouted_names $name]} { lappend rerouted $name }
    }
    if {![llength $rerouted]} continue
    dict set found [list $layer $x_low $y_low $x_high $y_high] [list $rule $rerouted $nets]
  }
  incr index
}
puts "eco: [llength $windows] check windows, [dict size $found] errors at rerouted nets"

set channel [open $::env(ECO_MARKERS) w]
dict for {place entry} $found {
  lassign $entry rule rerouted nets
  puts $channel [list $place $rule $rerouted $nets]
  puts "eco: [string map {" " _} $rule] on [lindex $place 0] at [lrange $place 1 2] between [join $nets { and }]"
}
close $channel

# antenna rules over the whole die, when the caller asks for them
if {[info exists ::env(ECO_ANTENNAS)]} {
  set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNAS).log]
  set channel [open $::env(ECO_ANTENNAS) w]
  puts $channel $antenna_nets
  close $channel
  puts "eco: $antenna_nets nets break the antenna rules"
}
