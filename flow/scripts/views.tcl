source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# one corner a session, or the fast view takes the slow clock-to-output
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write one view a session, CORNERS is $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# write_timing_model counts a port's driving cell into every arc, so the views leave it out
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
set design $::env(DESIGN_NAME)
set view_sdc $::env(OBJECTS_DIR)/${design}_views.sdc
set sink [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} { puts $sink $line }
}
close $sink

# parasitics ahead of the constraints, whose port budgets follow the mean clock arrival once the tree is built
if {[string match 6_* $::env(ABSTRACT_STAGE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {![string match 3_* $::env(ABSTRACT_STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {![string match 3_* $::env(ABSTRACT_STAGE)]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# mean clock arrival at the registers, for the tree of the level above
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} { error "no register clock arrival in $design" }
set channel [open $::env(RESULTS_DIR)/${design}_clock_$view_corner.txt w]
puts $channel [format %.1f [expr {$total / $count}]]
close $channel
puts "abstract: mean clock arrival [format %.1f [expr {$total / $count}]] ps at $count registers ($view_corner)"

write_timing_model -library_name ${design}_$view_corner $::env(RESULTS_DIR)/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
