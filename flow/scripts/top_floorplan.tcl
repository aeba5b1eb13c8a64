source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]

# keep-out for the codec's thermal and process monitor at the south-east corner
# No cells go there, no rows either, and no routing below M6.
set size [expr {int(25.0 * $units)}]
set left [expr {[$die xMax] - $size}]
set top [expr {[$die yMin] + $size}]
set blockage [odb::dbBlockage_create $block $left [$die yMin] [$die xMax] $top]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left [$die yMin] [$die xMax] $top
}

# rows that reach into the keep-out end under lane 0
# Ending them at the keep-out left a row 0.4 um long between lane 0 and the keep-out, whose rails
# and their supply stubs blocked the lane's east pins.
set row_end [expr {$left - int(2.0 * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $top || [$box xMax] <= $row_end} continue
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites [expr {($row_end - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
