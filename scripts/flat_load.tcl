set libs [corner_libraries $lib_dir $flat_corner]

# inputs present
set missing_files {}
foreach file [concat $libs [list $top_netlist $lane_netlist $sdc_file $top_spef] $lane_spefs] {
  if {![file readable $file]} { lappend missing_files $file }
}
if {[llength $missing_files]} { stop "missing [join [lsort -unique $missing_files] {, }]" }

# SPEF headers
lassign [spef_header $top_spef] design
if {$design ne "livenza_cabac"} { stop "$top_spef is the SPEF of $design" }
foreach file [lsort -unique $lane_spefs] {
  lassign [spef_header $file] design
  if {$design ne "cabac_lane"} { stop "$file is the SPEF of $design" }
}

read_libraries $libs $out_dir

# hierarchy
link_netlists livenza_cabac [list $lane_netlist $top_netlist] $out_dir
set divider /

set lanes {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq "cabac_lane"} { lappend lanes [list [sta::get_full_name $child] $child] }
}
$children finish
set lanes [lsort -dictionary -index 0 $lanes]
set lane_names [lmap lane $lanes { lindex $lane 0 }]
if {![llength $lanes]} { stop "$top_netlist has no instance of cabac_lane" }
foreach lane $lanes {
  if {[[lindex $lane 1] is_leaf]} { stop "cabac_lane of [lindex $lane 0] is not defined by $lane_netlist" }
}
figure lanes [llength $lanes]

check_unlinked $out_dir

# parasitics
if {[llength $lane_spefs] == 1} {
  set lane_spefs [lrepeat [llength $lanes] [lindex $lane_spefs 0]]
}
if {[llength $lane_spefs] != [llength $lanes]} {
  stop "[llength $lane_spefs] lane SPEF files for [llength $lanes] lanes"
}
read_parasitics $top_spef $out_dir
foreach lane $lanes file $lane_spefs {
  read_parasitics $file $out_dir -path [lindex $lane 0]
}
drop_spef_copies

# constraints
# The top's port budgets count from the mean clock arrival at its own registers, as in its sign-off,
# where the lanes are macros. The lanes' registers are hidden from the SDC's helper while it measures.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  lmap object [flat_all_registers {*}$args] {
    if {[lane_of [sta::get_full_name $object]] ne "top"} continue
    set object
  }
}
set sdc_status [catch { read_sdc $sdc_file } sdc_message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$sdc_status} { stop "$sdc_file: $sdc_message" }

# The flow's functional constraints leave the scan enable free so that shift paths get hold repair.
# In functional use it is held low, as the sign-off configuration's inserted-logic entry holds it,
# and the shift sessions time it.
if {$flat_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

propagate_clocks

# The lane's SRAM views are typical only. The lane's own constraints double their derate, and the top's
# constraints name only the table SRAMs, so the lane's share is set here.
set lane_srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $lane_srams] != 2} { stop "lane SRAM cells not found in the libraries" }
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams
