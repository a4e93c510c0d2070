# Release 1.1 netlist change on the routed 1.0 database: a due forced turn keeps its credits
#
# In the 1.0 netlist the forced check's stall term is the AND3 _3689_ in front of issue_event, whose pin A
# carries ~force_reserve from the OR4 _3625_. We AND ~force_credit into that pin. It is built from net4568,
# which is ~force_due, and from the credit terms that the internal op's room logic already has: _1657_ is
# ~credit_link wherever the event's own link check passes, and _1662_ is credit_tag. The wider bucket wait
# of the patched RTL needs no cell, because an event of the check's bucket shares its bank and so meets
# every bank conflict that the check meets.

set block [ord::get_db_block]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is missing" }
  return $net
}

proc eco_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} { error "eco: instance $instance is missing" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
  return $iterm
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

proc eco_move {instance pin from to} {
  set iterm [eco_pin $instance $pin]
  if {[[$iterm getNet] getName] ne $from} { error "eco: $instance/$pin is not on $from" }
  $iterm disconnect
  $iterm connect [eco_net $to]
}

# Nets of the change
foreach name {_1574_ _1657_ _1662_ net4568} {
  eco_net $name
}

# Credits kept for the due turn
eco_cell eco_credit_tag_n INVx1_ASAP7_75t_L {A _1662_ Y eco_credit_tag_n_net}
eco_cell eco_credit_ok AO21x1_ASAP7_75t_L {A1 _1657_ A2 eco_credit_tag_n_net B net4568 Y eco_credit_ok_net}
eco_cell eco_keep AND2x2_ASAP7_75t_L {A _1574_ B eco_credit_ok_net Y eco_keep_net}
eco_move _3689_ A _1574_ eco_keep_net

