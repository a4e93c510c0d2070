# Synthesis of pdct at the slow corner; arguments are key=value words from tools/synth.mk

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "synth.tcl: bad argument '$word'" }
    set arg($key) $value
}
foreach key {netlist out top sdc dont_use libs macro_libs lefs rtl} {
    if {![info exists arg($key)] || $arg($key) eq ""} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {inc {} params {} threads 4 effort medium} {
    if {![info exists arg($key)]} { set arg($key) $default }
}
set out $arg(out)
file mkdir $out/reports

set_thread_count $arg(threads)

# Libraries: standard cells of the slow corner first, since they set the units, then the macros
foreach lib [concat $arg(libs) $arg(macro_libs)] {
    read_liberty $lib
}
read_lef $arg(lefs)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells off the approved list
set channel [open $arg(dont_use)]
set barred [split [string trim [read $channel]] \n]
close $channel
if {[llength $barred] < 100} { error "synth.tcl: $arg(dont_use) bars only [llength $barred] cells" }

# DFFHQx4 has no scan twin, and scan flops come with the chains after synthesis.
lappend barred DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
set_dont_use -quiet $barred

# A tie cell for each constant port, so that the scan step can take scan_out over bit by bit.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Design
set options {}
foreach folder $arg(inc) { lappend options -include $folder }
foreach parameter $arg(params) { lappend options -parameter $parameter }
read_rtl -top $arg(top) {*}$options $arg(rtl)

# Registers pair by name with the RTL for the sign-off checks, so none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart as groups of cells, for the counts, and are still optimised across.
set_keep_hierarchy -all -across

# The reset synchronizer keeps its border, so the test-mode bypass stays one mux that case analysis can close.
set_keep_hierarchy pdct_reset_sync

read_sdc -read_dir /opt/signoff $arg(sdc)

# Sign-off counts port budgets from the registers' clock arrival, so ports get no clock tree to spend here.
set_clock_latency 0 [all_clocks]

# Clock gates are kept, also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] == 0} { error "synth.tcl: no clock gate found" }
set_dont_touch $clock_gates

synthesize -effort $arg(effort) -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 1000 > $out/reports/paths.txt
report_checks -path_count 2000 -format end > $out/reports/endpoints.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

write_netlist -flat -paths $arg(netlist)
