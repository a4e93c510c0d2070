# Die and core from 53% utilization of the synthesized netlist, portrait 1:2

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Core on whole rows and sites
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_area / 2.0) / $site_width) * $site_width}]
set core_height [expr {ceil(2.0 * $core_width / $row_height) * $row_height}]

# Margin of eight rows, also a whole number of M4 tracks, for the pins
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Outline fixed at RTL freeze by flow/outline.tcl"
puts $out [format "# Standard cells %.1f um2 (%d cells), macros %.1f um2, utilization %.2f" \
  $cell_area $cell_count $macro_area $utilization]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $cell_area $macro_area]
