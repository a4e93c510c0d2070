# Static IR drop of the placed design, fed at the M9 straps (the block pins)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file dirname [info script]]/layer_rc.tcl

# Macro powers as the specification gives them, since the fakerams have no power model
set channel [open $::env(IR_LIMITS)]
set limits [read $channel]
close $channel
regexp {macro_mw *= *\{([^\}]*)\}} $limits -> powers
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp "$master *= *(\[0-9.\]+)" $powers -> milliwatts]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  }
}

# Every net toggles in a fifth of the cycles. Activity propagated from the inputs multiplies
# through the hash's XOR trees to several transitions a cycle, far above any workload.
set_power_activity -global -activity 0.2

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
