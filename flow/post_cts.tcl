# After the tree: SRAM clock pins on the register tree, constraints again, setup and hold repair

set block [ord::get_db_block]

proc is_tree_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers of the ungated tree from a clock's root net, each with its input net
proc tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        lappend buffers [list $inst $net]
        lappend nets [output_net $inst]
      }
    }
  }
  return $buffers
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > 0} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Each SRAM gets a BUFx8 of its own, as a sibling of a tree buffer near its clock pin: the new
# buffer sits beside that buffer and shares its input net, so the tree sees one more small load
# and the wire to the pin hangs on the new buffer. Where no tree buffer is within reach, a second
# BUFx8 at the pin takes the long wire's slew. The sibling is chosen so that the SRAM is clocked
# about sram_lead before the registers' mean, because every SRAM input needs 50 ps of hold while
# its outputs reach the registers after 218 ps of clock-to-output. The arrival at the pin is
# foretold from the sibling's input, the buffer delays and the wire, at the slow corner. A wire
# that ends at the second buffer's small input is about a third as slow as one into the SRAM's
# 25 fF clock pin.
set sram_lead 25.0
set buffer_delay 42.0
set wire_delay_per_micron {0.85 0.28}
set reach [ord::microns_to_dbu 30.0]
set ::sram_clock_cell BUFx8_ASAP7_75t_L
estimate_parasitics -placement

set targets [dict create]
set trees [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name clock
  if {![dict exists $targets $clock]} {
    dict set targets $clock [expr {[mean_register_arrival $clock] - $sram_lead}]
    set candidates {}
    foreach item [tree_buffers [$block findNet $root_name]] {
      lassign $item buffer input
      lappend candidates [list $buffer $input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]]
    }
    dict set trees $clock $candidates
  }
}

# A buffer and its net never share a name: SPEF would read the net's nodes as the buffer's pins.
proc add_clock_buffer {name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_cell] "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  return $net
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [pin_center $iterm] pin_x pin_y
  set target [dict get $targets $clock]

  set best NULL
  foreach item [dict get $trees $clock] {
    lassign $item buffer input input_arrival
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set microns [ord::dbu_to_microns $distance]
    set stages [expr {$distance > $reach ? 2 : 1}]
    set wire_delay [lindex $wire_delay_per_micron [expr {$stages - 1}]]
    set arrival [expr {$input_arrival + $stages * $buffer_delay + $wire_delay * $microns}]
    # Between siblings of equal aim the nearer one wins.
    set cost [expr {abs($arrival - $target) + 0.2 * $microns}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $buffer
      set best_input $input
      set best_cost $cost
      set best_arrival $arrival
      set best_microns $microns
      set best_stages $stages
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 920 "no $root_name tree for $inst_name"
  }

  set net [add_clock_buffer "sram_clock_$index" $best_input [$best getLocation]]
  if {$best_stages == 2} {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 3.0]
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $margin : [$box xMax] + $margin}]
    set net [add_clock_buffer "sram_clock_${index}_pin" $net [list $x $pin_y]]
  }
  $iterm connect $net
  puts [format "clock tree: %s beside %s, %.1f um in %d stages, %.1f ps foretold for an aim of %.1f" \
    $inst_name [$best getName] $best_microns $best_stages $best_arrival $target]
  incr index
}
global_connect

# Port budgets count from the registers' mean clock arrival, which the SDC finds once the tree
# is built. Scan enable and test mode stay free so that the shift paths get their hold repair.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
