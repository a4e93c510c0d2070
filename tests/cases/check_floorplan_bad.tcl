# Faults the floorplan check must catch: a turned tag macro, an event pin on the east edge, a chain ending on a synchronizer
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

# The fabric side's first synchronizer stage moved to the end of chain 7
foreach inst [$block getInsts] {
  if {[string match *u_cdc_fabric*sync*meta* [$inst getName]]} {
    set first_stage $inst
    break
  }
}
set before [[$first_stage findITerm SI] getNet]
set after [[$first_stage findITerm QN] getNet]
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $before
  }
}
set chain_end [[$block findInst scan_out_buffer_7] findITerm A]
set last [$chain_end getNet]
$chain_end disconnect
[$first_stage findITerm SI] disconnect
[$first_stage findITerm SI] connect $last
$chain_end connect $after
