# Placed design gate: legal macros and cells, every supply pin connected

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A failing case may spoil the design here
if {[info exists ::env(GATE_EDIT)]} { source $::env(GATE_EDIT) }

set failures 0
proc gate {ok message} {
  global failures
  if {$ok} {
    puts "gate: PASS $message"
  } else {
    puts "gate: FAIL $message"
    incr failures
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros inside the core, on the manufacturing grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
gate [expr {[llength $macros] == 19}] "19 macros placed ([llength $macros] found)"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  gate $inside "$name inside the core"
  gate [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  gate [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in place"
  gate [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name not turned by 90 degrees"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                     [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      gate 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Standard cells legal
gate [expr {[catch {check_placement -verbose} message] == 0}] "check_placement clean"

# Supply pins on the supply nets, and each net in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { puts "gate: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
gate [expr {$open_pins == 0}] "every supply pin on a supply net ($open_pins open)"
foreach net {VDD VSS} {
  gate [expr {[catch {check_power_grid -net $net} message] == 0}] "$net grid connected"
}

if {$failures > 0} {
  puts "gate: $failures failures"
  exit 1
}
puts "gate: placed design PASS"
