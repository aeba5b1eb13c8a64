set script [file normalize [info script]]
set loader [file join [file dirname $script] handoff_sdc.tcl]

proc verdict {status text} {
  puts "handoff_sdc: $status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc ps {value} {
  format %.3f $value
}

# one side, in a session of its own
# Each side has a session of its own, because OpenSTA can't safely delete an input delay that has a
# reference pin, so the project's delays can't be reset before the resolved file is read.
if {[info exists ::env(CHECK_SIDE)]} {
  set side $::env(CHECK_SIDE)
  set handoff_load_only 1
  source $loader

  puts "check_handoff_sdc: reading constraints"
  if {$side eq "project"} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  } else {
    if {[catch { stands_alone $::env(HANDOFF_RESOLVED) } problem]} {
      puts "handoff_sdc: FAIL $problem"
      exit 1
    }
    read_sdc $::env(HANDOFF_RESOLVED)
  }
  puts "check_handoff_sdc: constraints read"
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Sign-off reads the parasitics again after the constraints, because a net's reduced model, once the
  # constraints have asked for an arrival, does not follow a later load.
  read_parasitics $spef $work

  set channel [open $work/$side.ends w]
  foreach {delay kind} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
      puts $channel [list end $kind [sta::get_full_name [$end pin]] $clock [ps [sta::time_sta_ui [$end slack]]]]
    }
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
      foreach end [sta::find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $channel [list port $kind $direction [ps [sta::time_sta_ui [$end slack]]]]
      }
    }
  }
  close $channel
  puts "check_handoff_sdc: endpoints written"
  exit 0
}

# inputs
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_RESOLVED HANDOFF_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { verdict FAIL "$name is not set" }
}
set resolved $::env(HANDOFF_RESOLVED)
set work $::env(HANDOFF_WORK)
set label "$::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"
foreach file [list $loader $::env(HANDOFF_SDC) $resolved] {
  if {![file readable $file] || ![file size $file]} { verdict FAIL "$label: missing or empty $file" }
}
file mkdir $work
set started [clock seconds]

# both sides
foreach side {project resolved} {
  file delete $work/$side.ends
  set ::env(CHECK_SIDE) $side
  set status [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script >& $work/$side.log } problem]
  unset ::env(CHECK_SIDE)
  set channel [open $work/$side.log]
  set log [read $channel]
  close $channel
  if {[regexp -line {^handoff_sdc: FAIL (.*)$} $log -> reason]} { verdict FAIL "$label: $side session: $reason" }
  if {$status || ![regexp -line {^check_handoff_sdc: endpoints written$} $log]} {
    verdict FAIL "$label: $side session ended early, see $work/$side.log"
  }
  # a name in the constraints that matches nothing is only a warning to the timer
  if {![regexp {check_handoff_sdc: reading constraints\n(.*)check_handoff_sdc: constraints read} $log -> reading]} {
    verdict FAIL "$label: $side session: constraint markers missing from $work/$side.log"
  }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $reading warning]} { verdict FAIL "$label: $side constraints: $warning" }
}

# endpoints and worst slack
foreach side {project resolved} {
  set channel [open $work/$side.ends]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[catch { llength $line } count] || $count != 5 && $count != 4} {
      verdict FAIL "$label: unreadable line $number of $work/$side.ends"
    }
    lassign $line record kind
    if {$record eq "end" && $count == 5 && $kind in {setup hold}} {
      lassign $line - - name clock slack
      set key [list $kind $name $clock]
      set group [list $kind clock $clock]
    } elseif {$record eq "port" && $count == 4 && $kind in {setup hold}} {
      lassign $line - - direction slack
      set key ""
      set group [list $kind $direction ports]
    } else {
      verdict FAIL "$label: unreadable line $number of $work/$side.ends"
    }
    if {![string is double -strict $slack] || [lindex $group 1] ni {clock from to}} {
      verdict FAIL "$label: unreadable line $number of $work/$side.ends"
    }
    if {$key ne ""} {
      if {[info exists slacks($side,$key)]} { set slack [expr {min($slack, $slacks($side,$key))}] }
      set slacks($side,$key) $slack
    }
    if {![info exists worst($side,$group)] || $slack < $worst($side,$group)} { set worst($side,$group) $slack }
  }
  close $channel
}

set figures {}
foreach kind {setup hold} {
  foreach side {project resolved} {
    set keys($side) {}
    foreach entry [array names slacks $side,*] {
      set key [string range $entry [string length $side,] end]
      if {[lindex $key 0] eq $kind} { lappend keys($side) $key }
    }
  }
  set count [llength $keys(project)]
  if {!$count} { verdict FAIL "$label: the project constraints time no $kind endpoint" }
  set lost [lmap key $keys(project) { if {[info exists slacks(resolved,$key)]} continue; set key }]
  set gained [lmap key $keys(resolved) { if {[info exists slacks(project,$key)]} continue; set key }]
  if {[llength $lost] || [llength $gained]} {
    set changes {}
    if {[llength $lost]} { lappend changes "[llength $lost] lost (first [lindex $lost 0 1])" }
    if {[llength $gained]} { lappend changes "[llength $gained] gained (first [lindex $gained 0 1])" }
    verdict FAIL "$label: $kind endpoints differ, [join $changes {, }]"
  }
  set moved {}
  foreach key $keys(project) {
    if {abs($slacks(project,$key) - $slacks(resolved,$key)) > 0.1} { lappend moved $key }
  }
  if {[llength $moved]} {
    set key [lindex $moved 0]
    verdict FAIL "$label: $kind slack differs at [llength $moved] endpoints, first [lindex $key 1] ($slacks(project,$key) against $slacks(resolved,$key) ps)"
  }
  lappend figures ${kind}_endpoints=$count
}

foreach entry [lsort [array names worst project,*]] {
  set group [string range $entry [string length project,] end]
  if {![info exists worst(resolved,$group)]} { verdict FAIL "$label: no [join $group { }] path with the resolved constraints" }
  if {abs($worst(project,$group) - $worst(resolved,$group)) > 0.1} {
    verdict FAIL "$label: worst [join $group { }] slack $worst(project,$group) ps against $worst(resolved,$group) ps"
  }
  lappend figures [join $group _]=[format %.1f $worst(project,$group)]
}
foreach entry [array names worst resolved,*] {
  set group [string range $entry [string length resolved,] end]
  if {![info exists worst(project,$group)]} { verdict FAIL "$label: a [join $group { }] path only with the resolved constraints" }
}

lappend figures seconds=[expr {[clock seconds] - $started}]
verdict PASS "$label [join $figures { }]"
