# Figures of a stage: slack per corner, cells and area, clock latency and spread, SRAM clock arrival

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_REPORT_ODB) $::env(STAGE_REPORT_SDC)
if {[env_var_exists_and_non_empty STAGE_REPORT_SPEF]} {
  foreach corner [sta::scenes] {
    read_spef -corner [$corner name] $::env(STAGE_REPORT_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "stage %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
    [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
}
report_design_area

set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "stage: %d cells without macros, taps and fillers, %.1f um2" $cells $cell_area]

# Latency of a clock pin midway between early and late, at one corner
proc latency {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2 - [lindex [$clock waveform] 0]}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "clock [get_name $clock]: ideal, no tree yet"
    continue
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      continue
    }
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner [sta::scenes] {
    set corner_name [$corner name]
    set values {}
    set named {}
    foreach pin $registers {
      set value [latency $pin $clock $corner_name]
      if {$value ne ""} {
        lappend values $value
        lappend named [list $value [get_full_name $pin]]
      }
    }
    if {[llength $values] == 0} {
      puts "clock [get_name $clock] $corner_name: no propagated latency"
      continue
    }
    lassign [summary $values] low mean high
    puts [format "clock %s %s: %d registers, latency %.1f mean %.1f max %.1f ps, from the mean -%.1f +%.1f ps" \
      [get_name $clock] $corner_name [llength $values] $low $mean $high [expr {$mean - $low}] [expr {$high - $mean}]]
    foreach item [lrange [lsort -real -decreasing -index 0 $named] 0 4] {
      puts [format "  late %s %+.1f ps" [lindex $item 1] [expr {[lindex $item 0] - $mean}]]
    }
    foreach item [lrange [lsort -real -index 0 $named] 0 2] {
      puts [format "  early %s %+.1f ps" [lindex $item 1] [expr {[lindex $item 0] - $mean}]]
    }
    foreach pin $macros {
      set value [latency $pin $clock $corner_name]
      if {$value ne ""} {
        puts [format "  sram %s %+.1f ps from the mean" [get_full_name $pin] [expr {$value - $mean}]]
      }
    }
  }
  set slew 0.0
  foreach pin [concat $registers $macros] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "clock %s: largest clock-pin slew %.1f ps (slowest corner)" [get_name $clock] $slew]
}

report_clock_latency -digits 1
report_clock_skew -digits 1
