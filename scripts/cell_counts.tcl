#!/usr/bin/env tclsh
# Cells and area by top-level unit of a flat netlist, with the SLVT share and the approved-list check

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/cell_counts.tcl NETLIST APPROVED_LIST LEF.."
    exit 1
}
lassign $argv netlist approved_list
set lefs [lrange $argv 2 end]

proc read_file {path} {
    if {[catch {open $path} channel]} {
        puts stderr "cell_counts: cannot read $path"
        exit 1
    }
    set text [read $channel]
    close $channel
    return $text
}

# Sizes and classes from LEF
set size {}
set block {}
foreach lef $lefs {
    set name ""
    foreach line [split [read_file $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
        if {$name eq ""} continue
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set size $name [expr {$width * $height}]
        } elseif {[regexp {^\s*CLASS\s+BLOCK} $line]} {
            dict set block $name 1
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $name} {
            set name ""
        }
    }
}

set approved [split [string trim [read_file $approved_list]] \n]
if {[llength $approved] < 100} {
    puts stderr "cell_counts: $approved_list holds only [llength $approved] cells"
    exit 1
}
foreach name $approved { dict set is_approved $name 1 }

# Instances: a cell name, an instance name, then the open parenthesis of its pins
set text [read_file $netlist]
set instances [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*$} $text]
if {[llength $instances] == 0} {
    puts stderr "cell_counts: no instance found in $netlist"
    exit 1
}

set units {}
set unit_area {}
set macros {}
set off_list {}
set unknown {}
set total 0
set total_area 0.0
set slvt 0
set counted 0
foreach {line cell instance} $instances {
    if {![dict exists $size $cell]} {
        lappend unknown "$cell $instance"
        continue
    }
    if {[dict exists $block $cell]} {
        dict incr macros $cell
        continue
    }
    set name [string trimleft $instance \\]
    set unit top
    if {[regexp {^([^.]+)\.} $name -> prefix]} { set unit $prefix }
    dict incr units $unit
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $size $cell]}]
    incr total
    set total_area [expr {$total_area + [dict get $size $cell]}]
    if {![dict exists $is_approved $cell]} { lappend off_list "$cell $instance" }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr counted
        if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
    }
}

puts [format "%-24s %8s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $units]] {
    puts [format "%-24s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
puts [format "%-24s %8d %12.1f" total $total $total_area]
set macro_area 0.0
dict for {cell count} $macros {
    puts [format "macro %-18s %8d %12.1f" $cell $count [expr {$count * [dict get $size $cell]}]]
    set macro_area [expr {$macro_area + $count * [dict get $size $cell]}]
}
puts [format "%-24s %8d %12.1f" macros [tcl::mathop::+ 0 {*}[dict values $macros]] $macro_area]
puts [format "SLVT share %.1f%% (%d of %d instances without taps, fill and decap)" \
    [expr {$counted ? 100.0 * $slvt / $counted : 0.0}] $slvt $counted]

if {[llength $unknown]} {
    puts stderr "cell_counts: [llength $unknown] instances of cells that no LEF gives, such as [lindex $unknown 0]"
    exit 1
}
if {[llength $off_list]} {
    puts stderr "cell_counts: [llength $off_list] instances off the approved list, such as [lrange $off_list 0 4]"
    exit 1
}
puts "every instance is on the approved list"
