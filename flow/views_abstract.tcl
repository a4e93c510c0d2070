# Abstract, netlists and pin list of the routed block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Grid obstructions
# The bloated abstract covers M8 and M9 whole, over the supply pins too. M1 to M7 stay covered, so
# the chip cannot route into the block, but above them only the grid's own shapes are kept: the M8
# straps as obstructions and the M9 straps as the supply pins, which leaves the chip M8 and M9
# between them.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no M8 strap in the grid"
}

set file [open $::env(VIEWS_LEF)]
set lines [split [read $file] "\n"]
close $file
set abstract {}
set in_obstruction 0
set grid_layer 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    lappend abstract "    LAYER M8 ;" {*}$straps
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set grid_layer [expr {$layer in {M8 M9}}]
  }
  if {!($in_obstruction && $grid_layer)} {
    lappend abstract $line
  }
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file [join $abstract "\n"]
close $file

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
puts "views: [llength [$block getBTerms]] pins, [llength $straps] M8 straps as obstructions,\
  [llength $physical_only] physical-only masters left out of the netlist"
