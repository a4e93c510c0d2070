# Netlist edits shared by the release 1.5 changes of the three parts

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is missing" }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: instance $name is missing" }
  return $inst
}

proc eco_cell {name master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc eco_pin_on {instance pin net_name} {
  set iterm [[eco_inst $instance] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "eco: $instance/$pin is not on $net_name"
  }
  return $iterm
}

proc eco_connect {inst connections} {
  set block [ord::get_db_block]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    [$inst findITerm $pin] connect $net
  }
}

proc eco_move {instance pin from to} {
  set iterm [eco_pin_on $instance $pin $from]
  $iterm disconnect
  $iterm connect [eco_net $to]
}

# Unused spare of a cell type nearest to the pins it will join: every input still on its group's
# tie net and the output open. Its dont_touch is cleared, since odb refuses to rewire it otherwise.
proc eco_spare {master_name pins} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set name [string range $pin [expr {[string last / $pin] + 1}] end]
    set box [[[eco_inst $instance] findITerm $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]

  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} { set unused 0 }
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_g${group}_low")} {
        set unused 0
      }
    }
    if {!$unused} { continue }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no unused spare $master_name" }
  puts [format "eco: spare %s (%s), %.1f um from its pins" [$best getName] $master_name \
    [ord::dbu_to_microns $best_distance]]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  return $best
}
