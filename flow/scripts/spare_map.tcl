read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# spare cells by group, with master, place and orientation for metal-only changes
set channel [open $::env(SPARE_MAP) w]
puts $channel "instance,group,master,x_um,y_um,orientation"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] $group [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient]]
  incr count
}
close $channel
if {$count == 0} { error "no spare cell in [$block getName]" }
puts "spare map: $count cells in $::env(SPARE_MAP)"
