# Release 1.6 netlist change on the routed 1.5 database of the 1 GHz grade: a pop check's own link
# credit test counts a link that entered the queue in the cycle before once
#
# The AO21 _3722_ gives ~(link_free > link_pending) on _1625_, which the AND2 _3723_ takes with
# ~iop_kind[1] (net3989) into _1626_, the link term of ~internal_credit (the OR3 _3727_ on _1630_,
# and the NOR2 _3760_). The AND2's B takes _1625_ AND ~(force_owed & link_sent & link_free ==
# link_pending), so that the term becomes ~(link_free + (link_sent & force_owed) > link_pending).
# The queue's free count and link_pending come from their flops' QN outputs (_1118_ to _1122_,
# _1113_ to _1117_), link_sent as ~link_sent from u_pipe._01109_, and ~force_owed from the OR2
# _3761_ on _1664_. The events' link test on the AO332 _3745_ keeps _1625_.
# New cells, not spares: the spare groups hold no XOR.

source [file join [file dirname [info script]] 1.5-procs.tcl]

eco_pin_on _3723_ B _1625_
eco_pin_on _3723_ Y _1626_
eco_pin_on _3722_ Y _1625_
eco_pin_on {u_pipe.link_sent$_DFF_P_} QN u_pipe._01109_
eco_pin_on _3761_ Y _1664_
foreach bit {0 1 2 3 4} free {_1118_ _1119_ _1120_ _1121_ _1122_} pending {_1113_ _1114_ _1115_ _1116_ _1117_} {
  eco_pin_on "u_wheel.u_queue.free\[$bit\]\$_DFFE_PP_" QN $free
  eco_pin_on "u_pipe.link_pending\[$bit\]\$_DFF_P_" QN $pending
  eco_cell eco_link_differ$bit XOR2x2_ASAP7_75t_SL [list A $free B $pending Y eco_link_differ${bit}_net]
}

# ~link_sent, ~force_owed or any bit that differs, then AND _1625_
eco_cell eco_link_other_low OR3x1_ASAP7_75t_SL {A u_pipe._01109_ B eco_link_differ0_net C eco_link_differ1_net
                                                Y eco_link_other_low_net}
eco_cell eco_link_other_high OR4x1_ASAP7_75t_SL {A eco_link_differ2_net B eco_link_differ3_net C eco_link_differ4_net
                                                 D _1664_ Y eco_link_other_high_net}
eco_cell eco_link_once OA21x2_ASAP7_75t_SL {A1 eco_link_other_low_net A2 eco_link_other_high_net B _1625_
                                            Y eco_link_once_net}
eco_move _3723_ B _1625_ eco_link_once_net
