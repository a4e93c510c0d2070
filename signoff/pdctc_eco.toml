# Sign-off of release 1.5 of the compact derivative, the functional ECO in spare cells on its
# routed database
include = ["signoff/pdctc.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdctc-eco"
design = "build/compact-1.5/design.json"

[files]
synth = "build/compact-1.5/synth/pdct.v"
def = "build/compact-1.5/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/compact-1.5/flow/results/asap7/pdct/eco/6_final.gds"

# A metal-only change: every cell of the routed derivative, spares and fill included, stays in its
# place, and its outside is unchanged.
[frozen]
start = "build/compact/flow/results/asap7/pdct/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# Size of the change, counted from eco/1.5-compact-netlist.tcl: one spare NAND2 wired in, no cell
# added, removed or resized, and five nets rerouted: the spare's output, the two nets it now loads
# (_3163_, _1416_), the INV output it replaces (u_ahb._073_) and its group's tie net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
