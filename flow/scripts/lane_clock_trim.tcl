# lanes onto the top's mean after routing, at both corners, by threshold voltage alone
# The tree and global routing hooks balance each lane's clock against the slow corner with estimated
# parasitics, and the fast corner's offsets then came out up to 15.1 ps (clean sign-off run 2). Here
# each lane's delay buffers, and the buffer that drives them when it drives nothing else, may take
# another threshold flavor of the same cell, whose layout differs only in the implant layers, so no
# wire moves. TRIM_STEP measure writes, for one corner with extracted parasitics, every lane's offset
# from the top's mean for every choice of flavors; TRIM_STEP apply sets the choices in TRIM_CHOICES.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] lane_clock.tcl]

proc flavor_of {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor]} { return "" }
  return [list $stem $flavor]
}

# the delay buffers of each lane, nearest the tree first, with the tree's buffer above them when
# it drives them alone
proc lane_buffers {lane} {
  set name [string map {[ _ ] {} . _} $lane]
  set chain [lsort -dictionary [lmap cell [get_cells -quiet clkdelay_${name}_*] {get_full_name $cell}]]
  if {![llength $chain]} { return {} }
  set input [get_nets -of_objects [get_pins [lindex $chain 0]/A]]
  set loads [get_pins -of_objects $input -filter "direction==input"]
  set drivers [get_pins -of_objects $input -filter "direction==output"]
  if {[llength $loads] == 1 && [llength $drivers] == 1} {
    set driver [get_cells -of_objects $drivers]
    if {[string match BUF* [get_property $driver ref_name]] && [llength [flavor_of [get_property $driver ref_name]]]} {
      set chain [linsert $chain 0 [get_full_name $driver]]
    }
  }
  return $chain
}

proc combinations {count} {
  if {$count == 0} { return [list {}] }
  set found {}
  foreach rest [combinations [expr {$count - 1}]] {
    foreach flavor {L R SL} { lappend found [linsert $rest 0 $flavor] }
  }
  return $found
}

if {$::env(TRIM_STEP) eq "measure"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer takes the extracted parasitics only from a SPEF, as the flow's final report does:
  # without it the top's mean clock arrival read 304.5 ps at SS against 469.1 from the SPEF.
  set spef $::env(RESULTS_DIR)/5_route_eco_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]

  set insertion [read_lane_insertion $::env(TRIM_INSERTION)]
  set target [mean_register_arrival clk_core]
  set table [open $::env(TRIM_TABLE) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_lane"} continue
    set lane [string map {\\ {}} [$inst getName]]
    set pin [get_pins $lane/clk_core]
    set buffers [lane_buffers $lane]
    set masters [lmap buffer $buffers {get_property [get_cells $buffer] ref_name}]
    foreach choice [combinations [llength $buffers]] {
      foreach buffer $buffers master $masters flavor $choice {
        replace_cell $buffer "[lindex [flavor_of $master] 0]$flavor"
      }
      puts $table [list $lane $buffers $masters $choice [format %.2f [expr {-[lane_clock_gap $pin $target $insertion]}]]]
    }
    foreach buffer $buffers master $masters {
      replace_cell $buffer $master
    }
    puts [format "trim: %s %.1f ps from the top's mean of %.1f ps with %s (%s)" $lane \
      [expr {-[lane_clock_gap $pin $target $insertion]}] $target [join $masters] $::env(CORNERS)]
  }
  close $table
} else {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
  set channel [open $::env(TRIM_CHOICES)]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign $line buffer master
    set inst [$block findInst $buffer]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $buffer]] }
    if {$inst eq "NULL"} { error "trim: no instance $buffer" }
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { error "trim: no cell $master" }
    set old [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "trim: $master is not the footprint of [$old getName]"
    }
    if {![$inst swapMaster $new]} { error "trim: $buffer did not take $master" }
    puts "trim: $buffer [$old getName] -> $master"
  }
  close $channel
  write_db $::env(ECO_ODB)
}
