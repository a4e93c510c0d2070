# Release 1.5 netlist change on the routed database of the 1 GHz grade, in spare cells: a
# configuration write in its data phase reads as pending in STATUS
#
# STATUS bit 1 comes from the OA21 u_ahb._330_, whose A1 is request | release through the INV
# u_ahb._329_ (A on _3201_, the AND2 of ~config_release and ~config_request) and whose A2 is
# config_dirty. A spare NAND2 of _3201_ and ~write_pending (_1416_) takes the INV's place on A1,
# and the INV is left without a load.

source [file join [file dirname [info script]] 1.5-procs.tcl]

eco_net _1416_
eco_pin_on u_ahb._330_ A1 u_ahb._071_
eco_pin_on u_ahb._329_ A _3201_
eco_pin_on u_ahb.write_pending\$_SDFF_PP0_ QN _1416_

set spare [eco_spare NAND2x1_ASAP7_75t_R {u_ahb._330_/A1 u_ahb._329_/A u_ahb.write_pending$_SDFF_PP0_/QN}]
eco_connect $spare {A _3201_ B _1416_ Y eco_status_pending_net}
eco_move u_ahb._330_ A1 u_ahb._071_ eco_status_pending_net
