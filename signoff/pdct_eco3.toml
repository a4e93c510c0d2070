# Sign-off of release 1.5 of the 850 MHz part, the functional ECO on the routed 1.2 database
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdct-eco3"
design = "build/eco-1.5/design.json"

[files]
synth = "build/eco-1.5/synth/pdct.v"
def = "build/eco-1.5/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/eco-1.5/flow/results/asap7/pdct/eco/6_final.gds"

# The ECO starts from the routed 1.2 layout and may change the logic, but not the block's outside,
# the place of any 1.2 cell or the clock tree. The added cell moves no cell and joins no clock tree.
[frozen]
start = "build/eco-1.2/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, counted from eco/1.5-netlist.tcl: one added cell (eco_status_idle), none removed
# or resized, and three nets rerouted, the new one and the two whose loads change (_3131_, _1416_).
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
