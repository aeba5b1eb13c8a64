read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# the first standard cell, moved just inside the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMin] + 5000}]
puts "moved [$inst getName] into the keep-out"
write_db $::env(BAD_ODB)
