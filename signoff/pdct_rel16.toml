# Sign-off of release 1.6 of the 850 MHz part, the functional ECO on the routed 1.5 database
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdct-eco4"
design = "build/eco-1.6/design.json"

[files]
synth = "build/eco-1.6/synth/pdct.v"
def = "build/eco-1.6/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/eco-1.6/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed 1.5 layout and may change the logic, but not the block's outside,
# the place of any 1.5 cell or the clock tree. The added cells move no cell and join no clock tree.
[frozen]
start = "build/eco-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.6-netlist.tcl: eight added cells (five XOR2, two OR3 and
# one OA21), none removed or resized, and twenty nets rerouted: the eight new outputs, the ten flop
# outputs of the queue's free count and of link_pending, ~link_sent and _1554_, whose loads change.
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
