# A timing model of the block: one cell pdct with every signal pin of the layout, and a
# clock-to-output of res_data above that of a faster corner's model, when one is given

set failures 0
proc fail {message} {
  global failures
  puts "liberty: $message"
  incr failures
}

# Signal pins of the layout
set expected {}
set file [open $::env(CHECK_PINS)]
while {[gets $file line] >= 0} {
  lassign $line name direction use
  if {$use ni {POWER GROUND}} {
    dict set expected $name [string tolower $direction]
  }
}
close $file

set path $::env(CHECK_LIBERTY)
if {[catch {read_liberty $path} message]} {
  puts "liberty FAIL: $path does not read: $message"
  exit 1
}
set cells [get_lib_cells */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "pdct"} {
  puts "liberty FAIL: $path holds [lmap cell $cells {get_name $cell}], not the one cell pdct"
  exit 1
}
set library [get_name [lindex [get_libs *] 0]]

# Bit pins against the layout's, and each bus against its bits
set missing $expected
set pins 0
foreach pin [get_lib_pins $library/pdct/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[dict exists $expected $name]} {
    if {[dict get $expected $name] ne $direction} {
      fail "$name is $direction, the layout has [dict get $expected $name]"
    }
    dict unset missing $name
    incr pins
  } elseif {![llength [dict filter $expected key "$name\\\[*"]]} {
    fail "$name is not a pin of the layout"
  }
}
foreach name [dict keys $missing] {
  fail "$name of the layout is missing"
}

# Worst clock-to-output of res_data, on an instance of the model in an empty top
set top [open $::env(CHECK_TOP) w]
puts $top "module views_top ();\nendmodule"
close $top
read_verilog $::env(CHECK_TOP)
link_design views_top
make_instance model $library/pdct

set worst 0.0
foreach pin [get_pins model/res_data*] {
  foreach edge [get_timing_edges -from [get_pins model/clk] -to $pin] {
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delay_strings $arc 0 3] {
        set worst [expr {max($worst, $delay)}]
      }
    }
  }
}
puts [format "liberty: %s, %s with %d signal pins, clk to res_data %.1f ps" $path $library $pins $worst]
if {$worst <= 0.0} {
  fail "no arc from clk to res_data"
}
set arc [open $::env(CHECK_ARC) w]
puts $arc $worst
close $arc

# A model written with both corners loaded has the slow clock-to-output at the fast corner too.
if {[info exists ::env(CHECK_FASTER_ARC)] && $::env(CHECK_FASTER_ARC) ne ""} {
  set file [open $::env(CHECK_FASTER_ARC)]
  set faster [string trim [read $file]]
  close $file
  if {$worst <= $faster} {
    fail [format "clk to res_data is %.1f ps, no slower than the faster corner's %.1f ps" $worst $faster]
  }
}

if {$failures} {
  puts "liberty FAIL: $failures findings"
  exit 1
}
puts "liberty PASS"
