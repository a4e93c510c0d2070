# Spoiled copies of a timing model for the Liberty check
#
# usage: tclsh model_edit.tcl INPUT OUTPUT drop PIN TIMING_TYPE
#        tclsh model_edit.tcl INPUT OUTPUT relate PIN CLOCK
#        tclsh model_edit.tcl INPUT OUTPUT rename PIN NEW_NAME
# drop takes out the pin's first timing group of that type, relate ties its first timing group to
# another clock pin, and rename gives the pin another name.

lassign $argv input output action pin argument

set file [open $input]
set lines [split [read $file] \n]
close $file

set out {}
set changed 0
set in_pin 0
set depth 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {!$changed && [string trim $line] eq "pin(\"$pin\") \{"} {
    if {$action eq "rename"} {
      lappend out [string map [list "\"$pin\"" "\"$argument\""] $line]
      set changed 1
      continue
    }
    set in_pin 1
  }
  if {$in_pin && !$changed && $action eq "relate" && [regexp {^(\s*)related_pin : } $line -> indent]} {
    lappend out "${indent}related_pin : \"$argument\";"
    set changed 1
    continue
  }
  if {$in_pin && !$changed && $action eq "drop" && [string trim $line] eq "timing() \{"} {
    # The group runs to its closing brace.
    set end $index
    set depth 0
    set group {}
    for {} {$end < [llength $lines]} {incr end} {
      set text [lindex $lines $end]
      lappend group $text
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      if {$depth == 0} {
        break
      }
    }
    if {[lsearch -glob $group "*timing_type : $argument;*"] >= 0} {
      set index $end
      set changed 1
      continue
    }
  }
  lappend out $line
}
if {!$changed} {
  puts "model_edit: no $action of $pin $argument in $input"
  exit 1
}

set file [open $output w]
puts -nonewline $file [join $out \n]
close $file
