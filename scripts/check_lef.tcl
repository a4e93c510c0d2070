# The block's LEF abstract read back: every pin with its direction, use and layers, and obstructions

set failures 0
proc fail {message} {
  global failures
  puts "lef: $message"
  incr failures
}

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster pdct]
if {$master eq "NULL"} {
  puts "lef FAIL: no macro pdct in $::env(CHECK_LEF)"
  exit 1
}

# Pins of the layout
set expected {}
set file [open $::env(CHECK_PINS)]
while {[gets $file line] >= 0} {
  lassign $line name direction use layers
  dict set expected $name [list $direction $use [split $layers ,]]
}
close $file

# Pins of the abstract
set found 0
foreach term [$master getMTerms] {
  set name [$term getName]
  incr found
  if {![dict exists $expected $name]} {
    fail "pin $name is not a pin of the layout"
    continue
  }
  lassign [dict get $expected $name] direction use layers
  if {[$term getIoType] ne $direction || [$term getSigType] ne $use} {
    fail "pin $name is [$term getIoType] [$term getSigType], the layout has $direction $use"
  }
  set drawn {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend drawn [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $drawn] ne [lsort -unique $layers]} {
    fail "pin $name is drawn on {[lsort -unique $drawn]}, the layout has it on {$layers}"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  fail "pin $name of the layout is missing"
}

# Obstructions, and the supply pins on M9
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {![llength $obstructed]} {
  fail "no obstruction"
}
foreach supply {VDD VSS} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL"} {
    continue
  }
  set straps 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  if {!$straps} {
    fail "$supply has no shape on M9"
  }
}

set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
puts "lef: $found pins, $size, obstructions on [join $obstructed {, }]"
if {$failures} {
  puts "lef FAIL: $failures findings"
  exit 1
}
puts "lef PASS"
