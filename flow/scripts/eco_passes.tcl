# repair passes after an ECO's routing, shared by route_eco.tcl and eco_a1.tcl
# Each pass routes the nets named in the last check again with every other net held (eco_repair.tcl),
# then checks the windows around the rerouted nets (eco_drc.tcl), each in an OpenROAD session of its
# own, because the router reads the database once a session. A pass routes again only the nets of
# the last check's errors (ECO_MARKERS), and blocks the errors of every check before it as well
# (ECO_BLOCKED), since a net routed again went back to an error that the pass before had blocked.
# Until release 1.3 a pass routed again the nets of every error seen so far, about 40 nets in one
# dense spot from the third pass on, and in clean run 18 the passes stayed at one error from the
# fourth to the eighth.
# ECO_ODB and ECO_NETS are set by the caller; markers names the first check's errors, in eco_drc.tcl's
# form. The last check's count is returned, and each pass's line goes to the summary channel.
proc eco_marker_count {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
}

proc eco_repair_passes {markers prefix passes summary} {
  set script_dir $::eco_script_dir
  set seen [dict create]
  set count [eco_marker_count $markers]
  set best_count $count
  set best_pass 0
  set best_markers $markers
  file copy -force $::env(ECO_ODB) ${prefix}_best.odb
  for {set pass 1} {$pass <= $passes && $count > 0} {incr pass} {
    set ::env(ECO_MARKERS) $markers
    set ::env(ECO_BLOCKED) ${prefix}_blocked_$pass.txt
    set channel [open $::env(ECO_BLOCKED) w]
    dict for {place line} $seen { puts $channel $line }
    close $channel
    set channel [open $markers]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line ne ""} { dict set seen [lindex $line 0] $line }
    }
    close $channel
    set ::env(ECO_REPORT) ${prefix}_repair_$pass.rpt
    exec {*}$::env(OPENROAD_CMD) -no_splash [file join $script_dir eco_repair.tcl] >@ stdout 2>@ stderr

    set markers ${prefix}_markers_$pass.txt
    set ::env(ECO_MARKERS) $markers
    set ::env(ECO_ANTENNAS) ${prefix}_antennas_$pass.txt
    exec {*}$::env(OPENROAD_CMD) -no_splash [file join $script_dir eco_drc.tcl] >@ stdout 2>@ stderr
    set count [eco_marker_count $markers]
    set channel [open $::env(ECO_ANTENNAS)]
    set antennas [string trim [read $channel]]
    close $channel
    if {![string is integer -strict $antennas]} { error "eco: no antenna count in $::env(ECO_ANTENNAS)" }
    puts $summary "pass $pass: $count errors at rerouted nets in the checker's windows, $antennas nets over the antenna rules"
    puts "eco: pass $pass leaves $count errors at rerouted nets, $antennas nets over the antenna rules"

    # A pass that leaves more errors than the best one so far is undone: the next pass starts again
    # from the best database and its errors, with this pass's errors blocked as well.
    if {$count < $best_count || ($count == 0 && $antennas == 0)} {
      set best_count $count
      set best_pass $pass
      set best_markers $markers
      file copy -force $::env(ECO_ODB) ${prefix}_best.odb
    } elseif {$count > $best_count} {
      set channel [open $markers]
      foreach line [split [string trim [read $channel]] "\n"] {
        if {$line ne ""} { dict set seen [lindex $line 0] $line }
      }
      close $channel
      file copy -force ${prefix}_best.odb $::env(ECO_ODB)
      set markers $best_markers
      puts $summary "pass $pass: undone, pass $best_pass's database and its $best_count errors kept"
      puts "eco: pass $pass undone, pass $best_pass's database kept"
      set count $best_count
    }
  }
  if {$count} {
    puts $summary "left: $count errors after $passes passes, listed in [file tail $markers]"
  }
  return $count
}
set ::eco_script_dir [file dirname [info script]]
