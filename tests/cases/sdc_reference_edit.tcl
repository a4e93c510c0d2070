# A hand-off SDC whose budgets of one clock count from the wrong register, or from one that is not there
#
# usage: tclsh sdc_reference_edit.tcl INPUT OUTPUT ARRIVALS CLOCK far|missing
# far takes the register of CLOCK whose arrival is farthest from the mean, missing a name no cell has.

lassign $argv input output arrivals clock kind

set file [open $arrivals]
set farthest ""
set distance -1.0
set pins {}
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    pin {
      if {[lindex $line 1] eq $clock} {
        dict set pins [lindex $line 2] [expr {([lindex $line 3] + [lindex $line 4]) / 2}]
      }
    }
    mean {
      if {[lindex $line 1] eq $clock} {
        set mean [lindex $line 2]
      }
    }
  }
}
close $file
dict for {pin arrival} $pins {
  if {abs($arrival - $mean) > $distance} {
    set distance [expr {abs($arrival - $mean)}]
    set farthest $pin
  }
}

set file [open $input]
set text [read $file]
close $file
if {![regexp -- [string cat {-clock } $clock { -reference_pin \$(\w+)}] $text -> name]} {
  puts "sdc_reference_edit: no budget of $clock in $input"
  exit 1
}
if {![regexp -line [string cat {^set } $name { \[get_pins \{([^\}]+)\}\]$}] $text line pin]} {
  puts "sdc_reference_edit: no reference pin $name in $input"
  exit 1
}
if {$kind eq "far"} {
  set replacement [string map {[ \\[ ] \\]} $farthest]
  puts [format "sdc_reference_edit: %s from %s, %.1f ps from the mean" $clock $farthest [expr {$distance}]]
} else {
  set replacement [regsub {/} $pin {_missing/}]
}
set text [string map [list $line "set $name \[get_pins {$replacement}\]"] $text]

set file [open $output w]
puts -nonewline $file $text
close $file
