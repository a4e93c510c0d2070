# Sign-off of release 1.6 of the 1 GHz grade, the functional ECO on its routed release 1.5 database
include = ["signoff/pdct1g.limits.toml", "signoff/pdct_common.toml"]
name = "pdct1g-eco2"
design = "build/grade-1g-1.6/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pdct1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct1g_shift.sdc"]

[files]
synth = "build/grade-1g-1.6/synth/pdct.v"
def = "build/grade-1g-1.6/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/grade-1g-1.6/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed release 1.5 layout of the grade and may change the logic, but not
# the outside, which the 850 MHz part shares, the place of any release 1.5 cell, spares included, or
# the clock tree. The added cells move no cell and join no clock tree.
[frozen]
start = "build/grade-1g-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.6-1g-netlist.tcl: eight added cells (five XOR2, two OR3 and
# one OA21), none removed or resized, and twenty nets rerouted: the eight new outputs, the ten flop
# outputs of the queue's free count and of link_pending, ~link_sent and _1625_, whose loads change.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
