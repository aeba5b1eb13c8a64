read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# the first standard cell, moved just inside the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMin] + 5000}]
puts "moved [$inst getName] into the keep-out"

# a signal wire on M4 across the keep-out
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {[$die xMax] - 20000}] [expr {[$die yMin] + 10008}]
$encoder addPoint [expr {[$die xMax] - 2000}] [expr {[$die yMin] + 10008}]
$encoder end
puts "routed [$net getName] on M4 across the keep-out"

# a spare flop taken off its clock leaf onto a net of its own
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop} [$inst getName]]} break
}
set clock [odb::dbNet_create $block spare_probe_clock]
[$inst findITerm CLK] disconnect
[$inst findITerm CLK] connect $clock
puts "moved [$inst getName] onto a clock net of its own"
write_db $::env(BAD_ODB)
