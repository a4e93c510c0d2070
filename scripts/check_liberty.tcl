# A timing model of the block: one cell pdct with every signal pin of the layout, the arcs that
# the constraints ask of each port, and a clock-to-output of res_data above that of a faster
# corner's model, when one is given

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

if {$failures} {
  puts "liberty FAIL: $failures findings"
  exit 1
}

# The model in a top with the layout's ports
read_verilog $::env(CHECK_TOP)
link_design pdct_top

set worst 0.0
foreach pin [get_pins block/res_data*] {
  foreach edge [get_timing_edges -from [get_pins block/clk] -to $pin] {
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

# Arcs against the ports' constraints, as flat timing read them
# rst_n has no port delay. Its path bound reaches the recovery checks of the reset synchronizer,
# which the model gives as a setup arc to clk, and its hold is a false path.
set declared {rst_n {{setup clk}}}

set arcs {}
foreach edge [join [get_timing_edges -of_objects [get_cells block]]] {
  set role [$edge role]
  if {$role in {period width}} {
    continue
  }
  dict lappend arcs [get_name [$edge to_pin]] [list [expr {$role eq "Reg Clk to Q" ? "output" : $role}] \
    [get_name [$edge from_pin]]]
}

set counts {}
set file [open $::env(CHECK_PORTS)]
while {[gets $file line] >= 0} {
  set fields [lassign $line name direction loads]
  set found {}
  if {[dict exists $arcs $name]} {
    set found [lsort -unique [dict get $arcs $name]]
  }
  set clocks [dict get $fields clock]
  set expected {}
  if {[llength $clocks]} {
    if {![llength [get_lib_pins -quiet $library/pdct/$name]] ||
        ![get_property [get_lib_pins $library/pdct/$name] is_clock]} {
      fail "$name is the source of clock $clocks but not a clock pin"
    }
    set kind "clock pin"
  } elseif {[llength [dict get $fields input]]} {
    if {$loads == 0} {
      set kind "input without a load"
    } else {
      foreach clock [dict get $fields input] {
        lappend expected [list setup $clock] [list hold $clock]
      }
      set kind "input on [join [dict get $fields input] /]"
    }
  } elseif {[llength [dict get $fields output]]} {
    foreach clock [dict get $fields output] {
      lappend expected [list output $clock]
    }
    set kind "output on [join [dict get $fields output] /]"
  } elseif {[llength [dict get $fields case]]} {
    set kind "constant input"
  } elseif {[dict exists $declared $name]} {
    set expected [dict get $declared $name]
    set kind "$name with [join [lmap arc $expected {join $arc { to }}] {, }]"
  } else {
    fail "$name has no port delay, case analysis or declared arcs"
    continue
  }
  foreach arc $expected {
    if {$arc ni $found} {
      fail "$name has no [lindex $arc 0] arc from [lindex $arc 1]"
    }
  }
  foreach arc $found {
    if {$arc ni $expected} {
      fail "$name has a [lindex $arc 0] arc from [lindex $arc 1], which its constraints do not ask for"
    }
  }
  dict incr counts $kind
}
close $file
dict for {kind count} $counts {
  puts "liberty: $count [expr {$count == 1 ? "port" : "ports"}]: $kind"
}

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
