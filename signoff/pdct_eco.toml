# Sign-off of release 1.1, the functional ECO on the routed 1.0 database
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdct-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/pdct.v"
def = "build/eco/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/eco/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed 1.0 layout and may change the logic, but not the block's outside,
# the place of any 1.0 cell or the clock tree. Only what these items show goes under except, with a
# reason: a removed cell or one that the legalizer moved (placement), and a cell added to the clock
# tree. Added cells elsewhere show in none of them, and an except that matches no change fails.
[frozen]
start = "build/flow/results/asap7/pdct/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.1-netlist.tcl: three added cells (eco_credit_tag_n,
# eco_credit_ok, eco_keep), none removed or resized, and seven nets rerouted, the three new ones and the
# four whose pins change (_1574_, _1657_, _1662_, net4568). The added cells need no except entry: they
# move no 1.0 cell and join no clock tree.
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
max = 7
