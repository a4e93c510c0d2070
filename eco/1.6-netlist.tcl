# Release 1.6 netlist change on the routed 1.5 database of the 850 MHz part: a pop check's own link
# credit test counts a link that entered the queue in the cycle before once
#
# The AO32 u_pipe-side cell _3611_ gives ~internal_credit on _1560_: _1559_ (no expiry credit or no
# tag credit of the check's group), or net458 (~iop_kind[1]) with _1547_ and _1554_, whose AND is
# ~(link_free > link_pending). Its A3 takes _1554_ AND ~(force_owed & link_sent & link_free ==
# link_pending), so that the link term becomes ~(link_free + (link_sent & force_owed) >
# link_pending). The queue's free count and link_pending come from their flops' QN outputs (_1118_
# to _1122_, _1113_ to _1117_), link_sent as ~link_sent from u_pipe._01109_, and ~force_owed from
# the release 1.2 cell eco_owed_n. The events' link test on _3637_ keeps _1554_.

source [file join [file dirname [info script]] 1.5-procs.tcl]

eco_pin_on _3611_ A3 _1554_
eco_pin_on _3611_ Y _1560_
eco_pin_on {u_pipe.link_sent$_DFF_P_} QN u_pipe._01109_
eco_pin_on eco_owed_n Y eco_owed_n_net
foreach bit {0 1 2 3 4} free {_1118_ _1119_ _1120_ _1121_ _1122_} pending {_1113_ _1114_ _1115_ _1116_ _1117_} {
  eco_pin_on "u_wheel.u_queue.free\[$bit\]\$_DFFE_PP_" QN $free
  eco_pin_on "u_pipe.link_pending\[$bit\]\$_DFF_P_" QN $pending
  eco_cell eco_link_differ$bit XOR2x2_ASAP7_75t_L [list A $free B $pending Y eco_link_differ${bit}_net]
}

# ~link_sent, ~force_owed or any bit that differs, then AND _1554_
eco_cell eco_link_other_low OR3x1_ASAP7_75t_L {A u_pipe._01109_ B eco_link_differ0_net C eco_link_differ1_net
                                               Y eco_link_other_low_net}
eco_cell eco_link_other_high OR4x1_ASAP7_75t_L {A eco_link_differ2_net B eco_link_differ3_net C eco_link_differ4_net
                                                D eco_owed_n_net Y eco_link_other_high_net}
eco_cell eco_link_once OA21x2_ASAP7_75t_L {A1 eco_link_other_low_net A2 eco_link_other_high_net B _1554_
                                           Y eco_link_once_net}
eco_move _3611_ A3 _1554_ eco_link_once_net
