# Clock insertion delay and skew per clock at one corner, on a design after the clock tree
#
# Reads CLOCK_DEF and CLOCK_SDC with the flow's LEFs and the Liberty files of CLOCK_CORNER (slow or
# fast). CLOCK_SPEF, if set, replaces the placement estimate of the wires.

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# One corner a session, because pin arrivals are only given as the worst over all corners
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "clock report: wires estimated from placement"
}
set_propagated_clock [all_clocks]

set failed 0
proc fail {message} {
  global failed
  puts "FAIL clock report: $message"
  set failed 1
}

# Clock network from the port through buffers, inverters and clock gates
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set name [string map {\\ {}} [$inst getName]]
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return tree
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
  if {$pin ne "" && [get_property $pin is_register_clock]} {
    return register
  }
  return data
}

proc clock_network {port} {
  set tree 0
  set sinks {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [sink_kind $iterm]
      if {$kind eq "other"} {
        fail "[$inst getName] is not in the timing netlist"
      } elseif {$kind eq "tree" || $kind eq "gate"} {
        if {$kind eq "tree"} {
          incr tree
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$kind ne "data"} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $kind]
      }
    }
  }
  return [list $tree $sinks]
}

# Registers on port paths; the scan controls and the core reset reach every register untimed.
set quiet_inputs [get_ports {scan_en test_mode rst_n}]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $quiet_inputs $port] < 0} {
    lappend port_inputs $port
  }
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

# Latest rising arrival at each sink (ps)
puts [format "%-6s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
if {[llength [all_clocks]] == 0} {
  fail "no clocks in $::env(CLOCK_SDC)"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  if {$source eq "" || ![get_property $clock is_propagated]} {
    fail "clock $name has no source port or is not propagated"
    continue
  }
  lassign [clock_network [get_full_name $source]] tree sinks
  puts "clock report: $name has $tree tree buffers and inverters, [llength $sinks] sinks"
  if {[llength $sinks] == 0} {
    fail "clock $name reaches no sink"
    continue
  }
  if {$tree == 0} {
    fail "clock $name has no clock tree"
    continue
  }

  set groups [dict create registers {} macros {} "port registers" {}]
  foreach sink $sinks {
    lassign $sink inst_name pin_name kind
    set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/$pin_name"]
    if {$pin eq ""} {
      fail "no timing pin for $inst_name/$pin_name"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $inst_name/$pin_name"
      continue
    }
    if {$kind eq "macro"} {
      dict lappend groups macros $arrival
    } else {
      dict lappend groups registers $arrival
      if {[dict exists $port_registers [string map {\\ {}} $inst_name]]} {
        dict lappend groups "port registers" $arrival
      }
    }
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    puts [format "%-6s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner $group {*}[statistics $values]]
  }
}

if {$failed} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
