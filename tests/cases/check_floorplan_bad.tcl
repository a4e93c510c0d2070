# Floorplan faults the check must catch: a tag macro turned by 90 degrees, an event pin on the east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
set die [$block getDieArea]
place_pin -pin_name {ev_data[0]} -layer M4 -pin_size {0.096 0.024} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
