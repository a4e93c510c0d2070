# Sign-off of release 1.6 of the compact derivative, the functional ECO on its routed release 1.5
# database
include = ["signoff/pdctc.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdctc-eco2"
design = "build/compact-1.6/design.json"

[files]
synth = "build/compact-1.6/synth/pdct.v"
def = "build/compact-1.6/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/compact-1.6/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed release 1.5 layout of the derivative and may change the logic, but
# not its outside, the place of any release 1.5 cell, spares included, or the clock tree. The added
# cells move no cell and join no clock tree.
[frozen]
start = "build/compact-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.6-compact-netlist.tcl: eight added cells (five XOR2, two
# NOR3 and one AO21), none removed or resized, and twenty nets rerouted: the eight new outputs, the
# ten flop outputs of the queue's free count and of link_pending, ~link_sent and _1548_, whose loads
# change.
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
