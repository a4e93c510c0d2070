# Spare cells for later metal-only ECOs, placed in groups before the legal placement
#
# Each group holds one tie cell whose output holds every spare input low. The spare flop is a
# plain DFFHQN on a clock root, so the tree balances it like any other sink and no scan chain
# holds it (the chains cover exactly the scan flops of the logic). The two groups nearest the
# hclk pin take hclk, the others clk. The gates are kept out of every repair by dont_touch; the
# flops stay free, since a dont_touch sink stops the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]

# Mix of one group
# The approved list has no MUX2, so AO22 with a spare inverter on the select stands in for one.
set group_mix {
  INVx2_ASAP7_75t_R 3
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  DFFHQNx1_ASAP7_75t_R 1
}
set tie_master TIELOx1_ASAP7_75t_R
set group_count 20
set fabric_groups 2

# Free sites on a 2 um grid, at least 4 um from every macro
set core [$block getCoreArea]
set step [ord::microns_to_dbu 2.0]
set margin [ord::microns_to_dbu 4.0]
set group_width [ord::microns_to_dbu 6.0]
set group_height [ord::microns_to_dbu 1.2]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set free {}
for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax] - $margin - $group_height} {incr y $step} {
  for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $margin - $group_width} {incr x $step} {
    set clear 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $group_width > $x0 && $x < $x1 && $y + $group_height > $y0 && $y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list $x $y]
    }
  }
}
if {[llength $free] < $group_count} {
  utl::error FLW 920 "only [llength $free] free sites for $group_count spare groups"
}

# Farthest-point choice, so that the groups reach every channel and not only the widest
# The first site is the free one nearest the core's centre.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distance {}
set best 0
set best_value inf
foreach site $free {
  lassign $site x y
  set value [expr {hypot($x - $centre_x, $y - $centre_y)}]
  lappend distance inf
  if {$value < $best_value} {
    set best_value $value
    set best [expr {[llength $distance] - 1}]
  }
}
set sites {}
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $free $best] chosen_x chosen_y
  lappend sites [list $chosen_x $chosen_y]
  set next 0
  set next_value -1
  for {set index 0} {$index < [llength $free]} {incr index} {
    lassign [lindex $free $index] x y
    set value [expr {min([lindex $distance $index], hypot($x - $chosen_x, $y - $chosen_y))}]
    lset distance $index $value
    if {$value > $next_value} {
      set next_value $value
      set next $index
    }
  }
  set best $next
}

# Clock of each group's flop
set hclk_box [[$block findBTerm hclk] getBBox]
set hclk_x [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2}]
set hclk_y [expr {([$hclk_box yMin] + [$hclk_box yMax]) / 2}]
set order {}
set group 0
foreach site $sites {
  lassign $site x y
  lappend order [list $group [expr {hypot($x - $hclk_x, $y - $hclk_y)}]]
  incr group
}
set fabric {}
foreach entry [lrange [lsort -real -index 1 $order] 0 [expr {$fabric_groups - 1}]] {
  lappend fabric [lindex $entry 0]
}

set cell_pitch [ord::microns_to_dbu 1.5]
set row_pitch [ord::microns_to_dbu 0.27]
set spare_count 0
set group 0
foreach site $sites {
  lassign $site x y
  set clock [expr {$group in $fabric ? "hclk" : "clk"}]
  set clock_net [[$block findBTerm $clock] getNet]

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_g${group}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_g${group}_low]
  [$tie findITerm L] connect $tie_net
  set_dont_touch [get_cells spare_g${group}_tie]

  set index 0
  foreach {master_name count} $group_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name spare_g${group}_c${index}
      set slot [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x + ($slot % 4) * $cell_pitch}] [expr {$y + ($slot / 4) * $row_pitch}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match DFF* $master_name]} {
        set_dont_touch [get_cells $name]
      }
      incr index
      incr spare_count
    }
  }
  utl::info FLW 922 [format "spare group %d at (%.1f, %.1f) um, flop on %s" $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
  incr group
}
global_connect
utl::info FLW 921 "placed $spare_count spare cells in $group_count groups"
