# Release 1.6 netlist change on the routed 1.5 database of the compact derivative: a pop check's own
# link credit test counts a link that entered the queue in the cycle before once
#
# The OA22 _3616_ gives link_free > link_pending on _1548_. The OA21 _3619_ takes it with
# iop_kind[1] (net557) into _1551_, the internal op's credit, and the OR2 _3674_ into the events'
# link test. The OA21's A2 takes _1548_ OR (force_owed & link_sent & link_free == link_pending),
# which is link_free + (link_sent & force_owed) > link_pending. The queue's free count and
# link_pending come from their flops' QN outputs (_1118_ to _1122_, _1113_ to _1117_), link_sent
# as ~link_sent from u_pipe._01109_, and force_owed from the AND _3700_ on _1632_. New cells, not
# spares: the spare groups hold no XOR.

source [file join [file dirname [info script]] 1.5-procs.tcl]

eco_pin_on _3619_ A2 _1548_
eco_pin_on _3619_ Y _1551_
eco_pin_on _3616_ Y _1548_
eco_pin_on {u_pipe.link_sent$_DFF_P_} QN u_pipe._01109_
eco_pin_on _3700_ Y _1632_
foreach bit {0 1 2 3 4} free {_1118_ _1119_ _1120_ _1121_ _1122_} pending {_1113_ _1114_ _1115_ _1116_ _1117_} {
  eco_pin_on "u_wheel.u_queue.free\[$bit\]\$_DFFE_PP_" QN $free
  eco_pin_on "u_pipe.link_pending\[$bit\]\$_DFF_P_" QN $pending
  eco_cell eco_link_differ$bit XOR2x2_ASAP7_75t_L [list A $free B $pending Y eco_link_differ${bit}_net]
}

# link_sent and force_owed with every bit equal, then OR _1548_
eco_cell eco_link_same_low NOR3x1_ASAP7_75t_L {A u_pipe._01109_ B eco_link_differ0_net C eco_link_differ1_net
                                               Y eco_link_same_low_net}
eco_cell eco_link_same_high NOR3x1_ASAP7_75t_L {A eco_link_differ2_net B eco_link_differ3_net C eco_link_differ4_net
                                                Y eco_link_same_high_net}
eco_cell eco_link_once AO31x2_ASAP7_75t_L {A1 eco_link_same_low_net A2 eco_link_same_high_net A3 _1632_
                                           B _1548_ Y eco_link_once_net}
eco_move _3619_ A2 _1548_ eco_link_once_net
