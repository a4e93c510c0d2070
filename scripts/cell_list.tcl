#!/usr/bin/env tclsh
# Approved ASAP7 cell list: the kit's R, L and SL cells less those the fab excluded

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: tclsh scripts/cell_list.tcl OUT_DIR \[KIT_DIR\]"
}
set out_dir [lindex $argv 0]
if {[llength $argv] == 2} {
    set kit_dir [lindex $argv 1]
} elseif {[info exists env(FLOW_HOME)]} {
    set kit_dir [file join $env(FLOW_HOME) platforms asap7]
} else {
    fail "FLOW_HOME is not set and no kit folder was given"
}

set outputs [lmap name {approved_cells.txt excluded_cells.tsv dont_use.txt} { file join $out_dir $name }]
file mkdir $out_dir
file delete -force {*}$outputs

# Kit views
set flavours {R RVT L LVT SL SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set corners {SS TT FF}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    if {[catch {
        set channel [open $path rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $path]} { set text [zlib gunzip $text] }
    } message]} {
        fail "cannot read $path: $message"
    }
    if {[string match *.lib* $path] && [string index [string trimright $text] end] ne "\}"} {
        fail "$path is cut short"
    }
    return $text
}

proc liberty_cells {path} {
    set text [read_text $path]
    set heads [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    if {[llength $heads] == 0} { fail "$path holds no cells" }
    set cells {}
    set count [expr {[llength $heads] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $heads [expr {2 * $i + 1}]] name_start name_end
        set name [string range $text $name_start $name_end]
        set body_start [lindex $heads [expr {2 * $i}] 1]
        if {$i + 1 < $count} {
            set body_end [lindex $heads [expr {2 * $i + 2}] 0]
        } else {
            set body_end [string length $text]
        }
        set body [string range $text $body_start $body_end]
        set inputs [regexp -all {direction\s*:\s*"?input"?\s*;} $body]
        set outputs [regexp -all {direction\s*:\s*"?output"?\s*;} $body]
        set kind logic
        if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
            set kind clock_gate
        } elseif {[regexp {\mlatch\s*\(} $body]} {
            set kind latch
        } elseif {[regexp {\m(ff|ff_bank|statetable)\s*\(} $body]} {
            set kind flop
        }
        dict set cells $name [dict create inputs $inputs outputs $outputs kind $kind]
    }
    return $cells
}

proc lef_macros {path} {
    set text [read_text $path]
    set names [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text]
    if {[llength $names] == 0} { fail "$path holds no macros" }
    return [lmap {line name} $names { set name }]
}

# Drive strength from the name: xp33 is 0.33, x1p5 is 1.5, x12f is 12
proc drive_of {cell} {
    if {![regexp {^(.+)x(p\d+|\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$} $cell -> base size]} {
        return ""
    }
    set size [string map {p .} $size]
    if {[string index $size 0] eq "."} { set size 0$size }
    return [expr {double($size)}]
}

proc family_of {cell} {
    if {![regexp {^(.+?)x(?:p\d+|\d+)} $cell -> family]} { return "" }
    return $family
}

# Every cell of each flavour, with its Liberty at every corner and its LEF
set cells {}
foreach {tag vt} $flavours {
    set lef [file join $kit_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    set macros [lef_macros $lef]
    set seen {}
    foreach corner $corners {
        set corner_cells {}
        foreach group $groups {
            set paths [glob -nocomplain -directory [file join $kit_dir lib NLDM] \
                asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
            if {[llength $paths] == 0} { fail "no Liberty file for $group $vt $corner in $kit_dir" }
            foreach path [lsort $paths] {
                set corner_cells [dict merge $corner_cells [liberty_cells $path]]
            }
        }
        if {[dict size $seen] && [lsort [dict keys $seen]] ne [lsort [dict keys $corner_cells]]} {
            fail "$vt cells differ between corners at $corner"
        }
        set seen $corner_cells
    }
    foreach name [dict keys $seen] {
        if {$name ni $macros} { fail "$name has Liberty but no macro in $lef" }
        dict set cells $name [dict merge [dict get $seen $name] [dict create vt $vt]]
    }
    foreach name $macros {
        if {![dict exists $seen $name]} {
            dict set cells $name [dict create inputs 0 outputs 0 kind physical vt $vt]
        }
    }
}

# Exclusion rules
set approved {}
set excluded {}
foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    set kind [dict get $cell kind]
    set rules {}

    set drive [drive_of $name]
    if {$kind ne "physical" && $drive ne "" && $drive < 1.0} {
        lappend rules drive_below_x1
    }

    if {[regexp {^(AOI|OAI|A\d+O\d+.*I$|O\d+A\d+.*I$)} [family_of $name]] && [dict get $cell inputs] > 6} {
        lappend rules aoi_oai_over_six_inputs
    }

    if {$kind eq "latch"} {
        lappend rules latch
    }

    if {[dict get $cell vt] eq "SLVT" && $kind in {flop latch clock_gate}} {
        lappend rules slvt_sequential
    }

    if {[llength $rules]} {
        lappend excluded [list $name [join $rules ,]]
    } else {
        lappend approved $name
    }
}

# Sanity before writing
foreach {tag vt} $flavours {
    set kept [llength [lsearch -all -glob $approved *_ASAP7_75t_$tag]]
    if {$kept < 50} { fail "only $kept $vt cells approved; the kit or the rules are wrong" }
}
foreach must {BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R ICGx1_ASAP7_75t_R
              TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
    if {$must ni $approved} { fail "$must is missing from the approved list" }
}
foreach gone {INVxp33_ASAP7_75t_R HB1xp67_ASAP7_75t_L DHLx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL} {
    if {$gone in $approved} { fail "$gone should be excluded" }
}

# Outputs, written whole or not at all
proc write_lines {path lines} {
    set temporary $path.part
    set channel [open $temporary w]
    puts -nonewline $channel [join $lines \n]
    puts $channel ""
    close $channel
    file rename -force $temporary $path
}

write_lines [lindex $outputs 1] [linsert [lmap entry $excluded { join $entry \t }] 0 "cell\trule"]
write_lines [lindex $outputs 2] [lmap entry $excluded { lindex $entry 0 }]
write_lines [lindex $outputs 0] $approved

set counts {}
foreach entry $excluded {
    foreach rule [split [lindex $entry 1] ,] { dict incr counts $rule }
}
puts "cell_list: [llength $approved] approved, [llength $excluded] excluded ([join [lmap {rule n} $counts { string cat "$rule $n" }] {, }]) in $out_dir"
