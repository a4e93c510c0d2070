# Release 1.5 netlist change on the routed 1.2 database of the 850 MHz part: a configuration write
# in its data phase reads as pending in STATUS
#
# STATUS bit 1 comes from the OA21 u_ahb._347_, whose A1 is request | release through the INV
# u_ahb._346_ (A on _3131_, the AND2 of ~config_release and ~config_request) and whose A2 is
# config_dirty. An AND2 puts ~write_pending (_1416_, QN of write_pending) in front of that INV.

source [file join [file dirname [info script]] 1.5-procs.tcl]

eco_net _1416_
eco_pin_on u_ahb._347_ A1 u_ahb._074_
eco_pin_on u_ahb._346_ Y u_ahb._074_
eco_pin_on u_ahb.write_pending\$_SDFF_PP0_ QN _1416_

eco_cell eco_status_idle AND2x2_ASAP7_75t_R {A _3131_ B _1416_ Y eco_status_idle_net}
eco_move u_ahb._346_ A _3131_ eco_status_idle_net
