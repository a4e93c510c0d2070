# Abstract, netlists and pin list of the routed block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Physical-only cells: fillers, taps and decaps, which have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PHYSICAL)

# Pins as the checks expect them: name, direction, signal type and layers
set pins [open $::env(VIEWS_PINS) w]
foreach term [$block getBTerms] {
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $pins "[$term getName] [$term getIoType] [$term getSigType] [join [lsort -unique $layers] ,]"
}
close $pins
puts "views: [llength [$block getBTerms]] pins, [llength $physical_only] physical-only masters left out of the netlist"
