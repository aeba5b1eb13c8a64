proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Each level's netlist is flat, and a name holds its module path (u_stream/_123_). The netlist reader
# escapes that '/', but the SPEF leaves it bare under its divider '|', so read_spef would find none of
# those names. The SPEF is therefore read from a copy in which every '/' is escaped.
proc read_parasitics {file work} {
  set text [read_text $file]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $text -> divider]} { error "no SPEF header in $file" }
  set text [string map [list / \\/ $divider /] $text]
  regsub -line {^\*DIVIDER\s.*$} $text {*DIVIDER /} text
  set copy $work/[file tail $file]
  write_text $copy $text
  read_spef $copy
  file delete $copy
}

# A resolved file holds port delays and only SDC commands. It is run in an interpreter that knows
# nothing else, so a procedure call, a variable or a source stops it.
proc stands_alone {file} {
  set text [read_text $file]
  if {![regexp -line {^set_input_delay } $text] || ![regexp -line {^set_output_delay } $text]} {
    error "$file holds no port delay"
  }
  if {[regexp -line {^\s*source\M.*$} $text line]} { error "$file sources a file: $line" }
  if {[string first /opt/signoff $text] >= 0} { error "$file names /opt/signoff" }
  foreach command [lsort -unique [regexp -all -inline -line {^[a-z_]+} $text]] {
    if {![regexp {^(create|current|get|all|set)_} $command]} { error "$file calls $command" }
  }
  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command [lsort -unique [regexp -all -inline {\m(?:create|current|get|all|set)_[a-z_]+} $text]] {
    $reader alias $command list
  }
  set status [catch { $reader eval $text } problem]
  interp delete $reader
  if {$status} { error "$file does not stand alone: $problem" }
}

set status [catch {

# settings
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set work [setting HANDOFF_WORK]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
if {$level ni {cabac_lane livenza_cabac}} { error "unknown level $level" }
if {$mode ni {func shift}} { error "unknown mode $mode" }
if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
file mkdir $work

# libraries of the corner
# Standard cells come first, because the first library sets the units (ps, fF) of the constraints.
set platform $flow_home/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "cabac_lane"} {
  set macros {fakeregfile_128x64 fakeram_256x64}
} else {
  set macros {fakeram7_256x32}
  set lane_views [setting HANDOFF_LANE_VIEWS]
}
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
  lappend lefs $platform/lef/$macro.lef
}
if {$level eq "livenza_cabac"} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  lappend libs $lane_views/cabac_lane_$view.lib
  lappend lefs $lane_views/cabac_lane.lef
}

foreach file [concat $libs $lefs [list $netlist $spef $sdc]] {
  if {![file readable $file]} { error "cannot read $file" }
}

# The kit's clock gate has a falling arc whose condition disables its default arc, so a gate held open
# passes no rising edge. Sign-off reads the SEQ libraries without that condition, and so does this session.
suppress_message STA 1212
file mkdir $work/liberty
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set text [read_text $lib]
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "no clock gate arc to mend in $lib"
    }
    set lib $work/liberty/[file tail $lib]
    write_text $lib $text
  }
  read_liberty $lib
}

# layout
# The LEF views make the SRAMs and the lane blocks, which the mean clock arrival leaves out as sign-off does.
foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $level
read_parasitics $spef $work

if {[info exists ::handoff_load_only]} return

# project constraints, with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# resolved constraints
set out [setting HANDOFF_OUT]
file mkdir [file dirname $out]
write_sdc -no_timestamp $out

stands_alone $out

set text [read_text $out]
set references [llength [regexp -all -inline -- {-reference_pin} $text]]
puts "handoff_sdc: wrote $out ([llength [split $text \n]] lines, $references delays from a reference pin)"

} message]
if {$status == 1} {
  if {[info exists out]} { file delete $out }
  puts "handoff_sdc: FAIL $message"
  exit 1
}
