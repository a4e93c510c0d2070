# Release 1.2 netlist change on the routed 1.1 database: an owed forced turn gets its tag credit
#
# The turn is owed while the check sits at its 16th choice with an expiry credit. In the 1.1 netlist
# _1566_ is ~(iop valid, urgent and force_count at 15), and the AND of _1132_, _1133_ and _1555_ (the
# inverted expiry_credit bits) says the expiry credit is gone, so one AO31 gives ~force_owed. It takes
# the place of ~force_due (net4568) on the 1.1 credit keep, so events leave the check its last credits
# from the owed cycle on.
#
# The tag port's yield takes ~(force_wait & same group) from the OR4 _3618_ on net _1567_. We AND in
# ~(force_owed & same group & no tag credit) in front of the NAND2 _3686_. _1562_ is ~(same group), and
# _1559_ is (no expiry credit | no tag credit of the check's group), which is ~(tag credit) wherever the
# turn is owed, so its inverse serves as the credit term.

# The 1.1 script is kept as released, so its helpers are repeated here.
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is missing" }
  return $net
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
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} { error "eco: instance $instance is missing" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
  if {[[$iterm getNet] getName] ne $from} { error "eco: $instance/$pin is not on $from" }
  $iterm disconnect
  $iterm connect [eco_net $to]
}

# Nets of the change
foreach name {_1132_ _1133_ _1555_ _1559_ _1562_ _1566_ _1567_ net4568 eco_credit_ok_net} {
  eco_net $name
}

# Owed turn keeps its credits
eco_cell eco_owed_n AO31x2_ASAP7_75t_L {A1 _1132_ A2 _1133_ A3 _1555_ B _1566_ Y eco_owed_n_net}
eco_move eco_credit_ok B net4568 eco_owed_n_net

# Owed turn without a tag credit takes the port for its group's writes
eco_cell eco_credit_any INVx1_ASAP7_75t_L {A _1559_ Y eco_credit_any_net}
eco_cell eco_yield_keep OA31x2_ASAP7_75t_L {A1 eco_owed_n_net A2 _1562_ A3 eco_credit_any_net B1 _1567_
                                            Y eco_yield_keep_net}
eco_move _3686_ B _1567_ eco_yield_keep_net
