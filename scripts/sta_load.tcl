proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} { error $message }
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc lane_of {name} {
  foreach lane $::lane_names {
    if {[string first "$lane$::divider" $name] == 0} { return $lane }
  }
  return top
}

# libraries of a corner
# The files are those of the platform's WC and BC lists. Standard cells are read first, because
# the first library sets the units (ps, fF) in which the constraints are written.
proc corner_libraries {lib_dir corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
    }
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

# The kit's clock gate has a falling arc whose condition disables its default arc, so a gate held open
# passes no rising edge. Sign-off reads the SEQ libraries without that condition, and so do these runs.
proc read_libraries {libs out_dir} {
  file mkdir $out_dir/liberty
  suppress_msg 1212
  foreach lib $libs {
    if {[string match *_SEQ_* $lib]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$count} { stop "no clock gate arc to mend in $lib" }
      set lib $out_dir/liberty/[file tail $lib]
      write_text $lib $text
    }
    read_liberty $lib
  }
}

proc spef_header {file} {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design] || ![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "no SPEF header in $file"
  }
  return [list $design $divider]
}

proc link_netlists {top netlists out_dir} {
  set text [capture {
    foreach netlist $netlists { read_verilog $netlist }
    link_design $top
  }]
  write_text $out_dir/link.rpt $text
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    regexp -line {^Warning.*$} $text first
    miss "$warnings warnings while linking, first: $first"
  }
}

proc check_unlinked {out_dir} {
  set unlinked {}
  set count 0
  foreach instance [sta::network_leaf_instances] {
    incr count
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[sta::get_full_name $instance] [[$instance cell] name]" }
  }
  write_text $out_dir/unlinked.rpt [join $unlinked \n]\n
  if {[llength $unlinked]} { miss "[llength $unlinked] instances without a cell in the libraries, first [lindex $unlinked 0]" }
  figure cells $count
}

# clocks as built, and the checks of sign-off
proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set_propagated_clock $clock
    set reference [lsearch -inline -glob [array names ::clock_arrival::chosen] "[sta::get_name $clock],*"]
    if {$reference eq ""} {
      miss "port budgets of [sta::get_name $clock] do not count from a register"
    } else {
      puts "$::script_name: [sta::get_name $clock] budgets count from [lindex [split $reference ,] 1]"
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# parasitics
# Each level's netlist is flat, and a name holds its module path (u_stream/_123_). The netlist reader
# escapes that '/', but the SPEF files leave it bare under the divider '/' or '|', and read_spef would
# find none of those names. Each SPEF is therefore read from a copy in which every '/' is escaped.
set spef_copies {}

proc spef_copy {file out_dir} {
  if {[dict exists $::spef_copies $file]} { return [dict get $::spef_copies $file] }
  lassign [spef_header $file] design divider
  file mkdir $out_dir/spef
  set copy $out_dir/spef/[dict size $::spef_copies].spef
  set channel [open $file]
  set text [read $channel]
  close $channel
  set text [string map [list / \\/ $divider /] $text]
  regsub -line {^\*DIVIDER\s.*$} $text {*DIVIDER /} text
  write_text $copy $text
  dict set ::spef_copies $file $copy
  return $copy
}

proc read_parasitics {file out_dir args} {
  set text [capture { read_spef {*}$args [spef_copy $file $out_dir] }]
  set lost [regexp -all -line {^Warning.*not found} $text]
  if {$lost} {
    regexp -line {^Warning.*not found.*$} $text first
    miss "$lost names of $file not found in the netlist, first: $first"
  }
}

proc drop_spef_copies {} {
  foreach copy [dict values $::spef_copies] { file delete $copy }
}

# annotation
proc check_annotation {out_dir} {
  set text [capture { report_parasitic_annotation -report_unannotated }]
  write_text $out_dir/parasitics.rpt $text
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    miss "cannot read report_parasitic_annotation"
    return
  }

  # A driver whose net has no load has no D_NET in the SPEF, and the report lists it too.
  set floating {}
  foreach instance [concat [list [sta::top_instance]] [sta::network_leaf_instances]] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set drives [expr {[$pin is_top_level_port] ? {input bidirect} : {output tristate bidirect}}]
      if {[sta::pin_direction $pin] ni $drives} continue
      set edges [[lindex [$pin vertices] end] out_edge_iterator]
      set loaded 0
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { set loaded 1; break }
      }
      $edges finish
      if {!$loaded} { dict set floating [string map {\\ {}} [sta::get_full_name $pin]] 1 }
    }
    $pins finish
  }

  set listed 0
  set unannotated {}
  set in_list 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set in_list 1; continue }
    if {[regexp {^Found \d+ partially} $line]} { break }
    set name [string map {\\ {}} [string trim $line]]
    if {!$in_list || $name eq ""} continue
    incr listed
    if {![dict exists $floating $name]} { lappend unannotated $name }
  }
  if {$listed != $unannotated_count} { miss "report_parasitic_annotation lists $listed of $unannotated_count unannotated drivers" }
  write_text $out_dir/unannotated.rpt [join $unannotated \n]\n
  figure unannotated [llength $unannotated]
  figure partially_annotated $partial_count
  if {[llength $unannotated]} { miss "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]" }
  if {$partial_count} { miss "$partial_count partially annotated nets" }
}
