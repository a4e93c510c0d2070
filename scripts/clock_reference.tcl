# Reference pin of each clock's port budgets, from the register clock arrivals of each corner
#
# usage: tclsh clock_reference.tcl REPORT CORNER ARRIVALS [CORNER ARRIVALS ...]
#
# The timer starts a -max input delay from the reference pin's late arrival and a -min one from its
# early arrival, and captures output delays likewise. The project's constraints take at each corner
# the register whose arrival midway between early and late is nearest the mean, and that can be a
# different register at each corner, with an early and a late arrival a few ps either side of the
# registers' mean early and mean late. A hand-off SDC names one register for all corners, so we take
# the register whose early and late arrivals are nearest those of the constraints' reference at
# every corner, which is what the budgets count from.

lassign $argv report
set corners {}
foreach {corner path} [lrange $argv 1 end] {
  lappend corners $corner
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      pin {
        lassign $line - clock pin early late
        dict set arrival $clock $pin $corner [list $early $late]
      }
      mean {
        lassign $line - clock mean
        dict set means $clock $corner $mean
      }
      reference {
        lassign $line - clock pin early late
        dict set targets $clock $corner [list $pin $early $late]
      }
      default {
        puts "reference: $path has an unknown line: $line"
        exit 1
      }
    }
  }
  close $file
}
if {[llength $corners] == 0 || ![info exists arrival]} {
  puts "reference: no register arrivals given"
  exit 1
}

set out [open $report w]
puts $out "# Reference pins of the port budgets, from the register clock arrivals at [join $corners {, }] (ps)"
puts $out "# Each line holds the clock, the pin and the number of registers, then for every corner the"
puts $out "# corner, the mean clock arrival, the pin's offset from it (midway between early and late),"
puts $out "# and the offsets of its early and late arrival from those of the register that the project's"
puts $out "# constraints take at that corner."
foreach clock [lsort [dict keys $arrival]] {
  set pins [dict get $arrival $clock]

  # Each corner's mean and the constraints' reference, which must be one of the registers
  foreach corner $corners {
    if {![dict exists $means $clock $corner] || ![dict exists $targets $clock $corner]} {
      puts "reference: no mean arrival or no reference register of $clock at $corner"
      exit 1
    }
    set sum 0.0
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} {
        puts "reference: $pin is a register of $clock at [join [dict keys $times] {, }] only"
        exit 1
      }
      lassign [dict get $times $corner] early late
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    if {abs($sum / [dict size $pins] - [dict get $means $clock $corner]) > 0.01} {
      puts "reference: the registers of $clock are not those of its mean clock arrival at $corner"
      exit 1
    }
    set target [lindex [dict get $targets $clock $corner] 0]
    if {![dict exists $pins $target]} {
      puts "reference: the constraints' reference $target of $clock at $corner is not one of its registers"
      exit 1
    }
  }

  set ranked {}
  dict for {pin times} $pins {
    set worst 0.0
    foreach corner $corners {
      lassign [dict get $times $corner] early late
      lassign [dict get $targets $clock $corner] - target_early target_late
      set worst [expr {max($worst, abs($early - $target_early), abs($late - $target_late))}]
    }
    lappend ranked [list $worst $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]

  set fields [list $clock $pin [dict size $pins]]
  set words {}
  foreach corner $corners {
    lassign [dict get $pins $pin $corner] early late
    lassign [dict get $targets $clock $corner] - target_early target_late
    set mean [dict get $means $clock $corner]
    set offset [expr {($early + $late) / 2 - $mean}]
    lappend fields $corner [format %.2f $mean] [format %+.2f $offset] \
      [format %+.2f [expr {$early - $target_early}]] [format %+.2f [expr {$late - $target_late}]]
    lappend words [format "%s %+.2f ps from the mean %.2f ps" $corner $offset $mean]
  }
  puts $out $fields
  puts "reference: $clock from $pin, [join $words {, }]"
}
close $out
