# Sign-off of release 1.2, the functional ECO on the routed 1.1 database
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdct-eco2"
design = "build/eco-1.2/design.json"

[files]
synth = "build/eco-1.2/synth/pdct.v"
def = "build/eco-1.2/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/eco-1.2/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed 1.1 layout and may change the logic, but not the block's outside,
# the place of any 1.1 cell or the clock tree. As for 1.1, except stays empty: the added cells move no
# cell and join no clock tree, and an except that matches no change fails.
[frozen]
start = "build/eco/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.2-netlist.tcl: three added cells (eco_owed_n, eco_credit_any,
# eco_yield_keep), none removed or resized, and eleven nets rerouted, the three new ones and the eight
# whose loads change (_1132_, _1133_, _1555_, _1559_, _1562_, _1566_, _1567_, net4568).
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
