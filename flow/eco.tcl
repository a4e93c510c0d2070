# Functional ECO on the routed 1.0 database, finished by the flow's final stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Each instance's cell, place and connections, to find what the change and the placement touch
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}
set ports_before [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  dict set ports_before [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Netlist change
source $::env(ECO_CHANGE)

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "eco: removed $name ([lindex $state 0])"
  }
}
foreach inst $added {
  puts "eco: added [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
  puts "eco: resized [$inst getName] to [[$inst getMaster] getName]"
}
puts "eco: [llength $added] cells added, $removed removed, [llength $resized] resized"

# A cell and a net of the same name make the final netlist unreadable for the sign-off's reader,
# and SPEF would take the net's nodes for the cell's pins.
foreach inst $added {
  set names [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach name $names {
    if {[$block findInst $name] ne "NULL" && [$block findNet $name] ne "NULL"} {
      utl::error FLW 954 "$name names both a cell and a net"
    }
  }
}

# New cells start at the mean of the pins they connect to
foreach inst $added {
  if {[$inst isPlaced]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins [$net getBTerms]
    foreach other [$net getITerms] {
      if {[[$other getInst] isPlaced]} {
        lappend pins $other
      }
    }
    foreach pin $pins {
      set box [$pin getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 950 "[$inst getName] connects to nothing placed"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# Only new and resized cells move: every other placed cell is locked for the legalizer.
set movable [dict create]
foreach inst [concat $added $resized] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_def $::env(WORK_HOME)/pdct_placed.def
write_verilog $::env(WORK_HOME)/pdct_placed.v

# Wires of the nets whose pins changed or moved
set touched [dict create]
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set after {}
  } else {
    set after [instance_state $inst]
  }
  set old_pins [lindex $state 3]
  set new_pins [lindex $after 3]
  if {$inst eq "NULL" || [lrange $state 0 2] ne [lrange $after 0 2]} {
    foreach net [concat [dict values $old_pins] [dict values $new_pins]] {
      dict set touched $net 1
    }
    continue
  }
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
    if {$old_net ne $new_net} {
      dict set touched $old_net 1
      dict set touched $new_net 1
    }
  }
}
foreach inst $added {
  foreach net [dict values [lindex [instance_state $inst] 3]] {
    dict set touched $net 1
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set new_net [expr {$net eq "NULL" ? "" : [$net getName]}]
  set name [$bterm getName]
  set old_net [expr {[dict exists $ports_before $name] ? [dict get $ports_before $name] : ""}]
  if {$old_net ne $new_net} {
    dict set touched $old_net 1
    dict set touched $new_net 1
  }
}

# A pin that the router finds no way into (DRT-1231) can stop it on nets that the change did not
# touch. Those nets are named in ECO_REROUTE and routed anew as well.
foreach name $::env(ECO_REROUTE) {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 952 "ECO_REROUTE names $name, which is no net"
  }
  dict set touched $name 1
}

set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: reroute $name"
  incr rerouted
}
puts "eco: $rerouted nets to route"

global_route -end_incremental

# Paths through the new cells, then the 1.0 flow's gate before detailed routing
estimate_parasitics -global_routing
foreach inst [concat $added $resized] {
  report_checks -through [get_cells [$inst getName]] -path_delay min_max -format end -digits 1
}
source $::env(PRE_DETAIL_ROUTE_TCL)

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/6_eco_drc.rpt] > 0} {
  utl::error FLW 951 "detailed routing left violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log] > 0} {
  utl::error FLW 953 "antenna violations on the routed nets, see $::env(REPORTS_DIR)/6_eco_antennas.log"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final stage takes the ECO as the filled database of this variant.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_START)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
