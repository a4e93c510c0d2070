# Scan chains stitched by location: chains 0 to 6 on clk flops, chain 7 on hclk flops

set block [ord::get_db_block]

# Locations from a first placement
# The pins are placed with the floorplan, so the flow skipped its placement without pins.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Scan flops reached from a clock port through buffers, inverters and clock gates
proc clock_domain {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {![is_register $inst]} {
        foreach output [output_iterms $inst] {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Registers in the fan-in of a net, up to four gates back
proc fanin_registers {net} {
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_register $driver]} {
          lappend registers [$driver getName]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Serpentine order: bands of ten rows south to north, alternating west-east direction
proc serpentine {flops} {
  set band [expr {10 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

set core_flops [clock_domain clk]
set fabric_flops [clock_domain hclk]
set core_count [llength $core_flops]
puts "scan: $core_count clk flops, [llength $fabric_flops] hclk flops"

# A synchronizer's first stage (or a crossing's holding register) samples a flop of the other clock
set first_stage [dict create]
foreach {domain other} [list $core_flops $fabric_flops $fabric_flops $core_flops] {
  set other_names [dict create]
  foreach inst $other {
    dict set other_names [$inst getName] 1
  }
  foreach inst $domain {
    foreach source [fanin_registers [[$inst findITerm D] getNet]] {
      if {[dict exists $other_names $source]} {
        dict set first_stage [$inst getName] 1
      }
    }
  }
}
puts "scan: [dict size $first_stage] synchronizer first stages"

# Seven clk chains of equal length over west-to-east strips
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  lappend chains [serpentine $strip]
}
lappend chains [serpentine $fabric_flops]

# Chain ends move off synchronizer first stages
set checked {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [dict exists $first_stage [[lindex $flops $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $flops] - 1} {
    set tail [lindex $flops $end]
    set flops [lreplace $flops $end $end]
    lappend flops $tail
  }
  lappend checked $flops
}
set chains $checked

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A tie that drives nothing any more goes, with its net
proc remove_idle_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitching
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_in getNet] eq "NULL" || [llength [[$scan_in getNet] getBTerms]] > 1} {
    $scan_in disconnect
    $scan_in connect [odb::dbNet_create $block "scan_in_chain_$chain"]
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low: the port moves to a net of its own, driven from the last flop.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $scan_out connect $out_net
  remove_idle_ties $tie_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < 7 ? "clk" : "hclk"}]
  puts $chain_file "chain $chain clock $clock length [llength $flops] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $chain_file

# scan_en buffer tree by location: ten-micron bins, then four times coarser per level
proc buffer_level {loads bin master level} {
  set groups [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set key "[expr {$x / $bin}]_[expr {$y / $bin}]"
    dict lappend groups $key $iterm
  }
  set block [ord::get_db_block]
  set inputs {}
  dict for {key members} $groups {
    set name "scan_en_buffer_${level}_$key"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$key"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set level 0
while {[llength $loads] > 4} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set loads [buffer_level $loads $bin $master $level]
  set bin [expr {$bin * 4}]
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
puts "scan: scan_en tree of $level levels"

# The stock placement removes buffers it did not make, so the scan buffers are kept by name.
foreach inst [$block getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

global_connect
