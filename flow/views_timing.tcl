# Timing model of the routed block at one corner

# Only this corner's libraries are read. With both corners in the session, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name pdct $::env(VIEWS_LIBERTY)
