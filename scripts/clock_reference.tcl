# Reference pin of each clock's port budgets, from the register clock arrivals of each corner
#
# usage: tclsh clock_reference.tcl REPORT CORNER ARRIVALS [CORNER ARRIVALS ...]
#
# The timer starts a -max input delay from the reference pin's late arrival and a -min one from its
# early arrival, and captures output delays likewise. A pin that is midway near the mean can still
# be a few ps off on either side, so we take the register whose early and late arrivals are both
# nearest the registers' mean early and mean late arrival, at every corner.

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
    }
  }
  close $file
}

set out [open $report w]
puts $out "# Reference pins of the port budgets, from the register clock arrivals at [join $corners {, }] (ps)"
puts $out "# Each line holds the clock, the pin and the number of registers, then for every corner the"
puts $out "# corner, the mean clock arrival, the pin's offset from it (midway between early and late),"
puts $out "# and the offsets of its early and late arrival from the registers' mean early and mean late."
foreach clock [lsort [dict keys $arrival]] {
  set pins [dict get $arrival $clock]

  # Mean early and late arrival at each corner
  foreach corner $corners {
    set early_sum 0.0
    set late_sum 0.0
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} {
        puts "reference: $pin is a register of $clock at [join [dict keys $times] {, }] only"
        exit 1
      }
      lassign [dict get $times $corner] early late
      set early_sum [expr {$early_sum + $early}]
      set late_sum [expr {$late_sum + $late}]
    }
    dict set mean_early $corner [expr {$early_sum / [dict size $pins]}]
    dict set mean_late $corner [expr {$late_sum / [dict size $pins]}]
    set midway [expr {([dict get $mean_early $corner] + [dict get $mean_late $corner]) / 2}]
    if {abs($midway - [dict get $means $clock $corner]) > 0.01} {
      puts "reference: the registers of $clock are not those of its mean clock arrival at $corner"
      exit 1
    }
  }

  set ranked {}
  dict for {pin times} $pins {
    set worst 0.0
    foreach corner $corners {
      lassign [dict get $times $corner] early late
      set worst [expr {max($worst, abs($early - [dict get $mean_early $corner]),
                                   abs($late - [dict get $mean_late $corner]))}]
    }
    lappend ranked [list $worst $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]

  set fields [list $clock $pin [dict size $pins]]
  set words {}
  foreach corner $corners {
    lassign [dict get $pins $pin $corner] early late
    set mean [dict get $means $clock $corner]
    set offset [expr {($early + $late) / 2 - $mean}]
    lappend fields $corner [format %.2f $mean] [format %+.2f $offset] \
      [format %+.2f [expr {$early - [dict get $mean_early $corner]}]] \
      [format %+.2f [expr {$late - [dict get $mean_late $corner]}]]
    lappend words [format "%s %+.2f ps from the mean %.2f ps" $corner $offset $mean]
  }
  puts $out $fields
  puts "reference: $clock from $pin, [join $words {, }]"
}
close $out
