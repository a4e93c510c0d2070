# Spare cells for later metal-only ECOs, placed in groups before the legal placement
#
# Each group holds one tie cell whose output holds every spare input low. The spare flop is
# clocked by the core clock root, so that the tree balances it like any other sink, and it joins
# no scan chain, because the chains are stitched before the spares exist. The gates are kept out
# of every repair by dont_touch. The flop stays free, since a dont_touch sink stops the tree builder.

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
  SDFHx1_ASAP7_75t_R 1
}
set tie_master TIELOx1_ASAP7_75t_R
set group_count 20

# Group sites on a grid over the core, away from the macros
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set margin [ord::microns_to_dbu 6.0]
set columns 6
set rows 12
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    set free 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
          $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
}
if {[llength $candidates] < $group_count} {
  utl::error FLW 920 "only [llength $candidates] free sites for $group_count spare groups"
}

# Every n-th free site, so that the groups spread over the whole core
set sites {}
set step [expr {double([llength $candidates]) / $group_count}]
for {set group 0} {$group < $group_count} {incr group} {
  lappend sites [lindex $candidates [expr {int($group * $step + $step / 2)}]]
}

set clock_net [[$block findBTerm clk] getNet]
set ground [$block findNet VSS]
set power [$block findNet VDD]
set spare_count 0
set group 0
foreach site $sites {
  lassign $site x y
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
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x + ($index % 4) * [ord::microns_to_dbu 1.5]}] \
        [expr {$y + ($index / 4) * [ord::microns_to_dbu 0.27]}]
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
      if {![string match SDF* $master_name]} {
        set_dont_touch [get_cells $name]
      }
      incr index
      incr spare_count
    }
  }
  incr group
}
global_connect
utl::info FLW 921 "placed $spare_count spare cells in $group_count groups"
