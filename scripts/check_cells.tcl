#!/usr/bin/env tclsh
# Every placed instance on the approved list, and the SLVT share of the logic
#
# usage: tclsh scripts/check_cells.tcl APPROVED_LIST DEF [REPORT]

proc fail {message} {
    puts stderr "check_cells: $message"
    exit 1
}

if {[llength $argv] < 2 || [llength $argv] > 3} {
    fail "usage: tclsh scripts/check_cells.tcl APPROVED_LIST DEF \[REPORT\]"
}
lassign $argv list_path def_path report_path

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Approved list, one cell a line
set approved [dict create]
foreach line [split [read_file $list_path] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    dict set approved $line 1
}
if {[dict size $approved] < 100} {
    fail "$list_path holds only [dict size $approved] cells"
}

# Macros are the specification's SRAMs, not library cells
set macro_pattern {^fakeram7?_[0-9]+x[0-9]+$}

# Physical-only cells, not counted in the SLVT share
set physical_pattern {^(TAPCELL|FILLER|FILLERxp5|DECAP)}

# Components of the DEF
set text [read_file $def_path]
set start [string first "\nCOMPONENTS " $text]
set stop [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $stop < 0 || $stop < $start} {
    fail "$def_path has no COMPONENTS section"
}
set body [string range $text $start $stop]
if {![regexp {COMPONENTS\s+(\d+)\s*;} $body -> declared]} {
    fail "$def_path: COMPONENTS count not found"
}

set instances 0
set macros 0
set physical 0
set logic 0
set slvt 0
set off_list [dict create]
foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        fail "cannot read component statement: [string range $statement 0 80]"
    }
    incr instances
    if {[regexp $macro_pattern $master]} {
        incr macros
        continue
    }
    if {![dict exists $approved $master]} {
        dict lappend off_list $master $name
    }
    if {[regexp $physical_pattern $master]} {
        incr physical
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {$instances != $declared} {
    fail "read $instances components of the $declared the DEF declares"
}
if {$logic == 0} { fail "no logic cells in $def_path" }

set share [expr {100.0 * $slvt / $logic}]
set lines {}
lappend lines "design            [file tail $def_path]"
lappend lines "instances         $instances"
lappend lines "macros            $macros"
lappend lines "physical cells    $physical"
lappend lines "logic cells       $logic"
lappend lines "slvt cells        $slvt"
lappend lines [format "slvt share        %.2f %% (limit 32 %%)" $share]
lappend lines "off the list      [llength [concat {*}[dict values $off_list]]]"
dict for {master names} $off_list {
    lappend lines [format "  %-32s %6d  e.g. %s" $master [llength $names] [lindex $names 0]]
}
set verdict PASS
if {[dict size $off_list] > 0 || $share > 32.0} { set verdict FAIL }
lappend lines "cell list check   $verdict"

set report [join $lines "\n"]
puts $report
if {$report_path ne ""} {
    set channel [open $report_path w]
    puts $channel $report
    close $channel
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
