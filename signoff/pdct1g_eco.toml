# Sign-off of release 1.5 of the 1 GHz grade, the functional ECO in spare cells on its routed
# database
include = ["signoff/pdct1g.limits.toml", "signoff/pdct_common.toml"]
name = "pdct1g-eco"
design = "build/grade-1g-1.5/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pdct1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct1g_shift.sdc"]

[files]
synth = "build/grade-1g-1.5/synth/pdct.v"
def = "build/grade-1g-1.5/flow/results/asap7/pdct/eco/6_final.def"
gds = "build/grade-1g-1.5/flow/results/asap7/pdct/eco/6_final.gds"

# A metal-only change: every cell of the routed grade, spares and fill included, stays in its place,
# and the outside, which the 850 MHz part shares, is unchanged.
[frozen]
start = "build/grade-1g/flow/results/asap7/pdct/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# Size of the change, counted from eco/1.5-1g-netlist.tcl: one spare NAND2 wired in, no cell added,
# removed or resized, and five nets rerouted: the spare's output, the two nets it now loads (_3201_,
# _1416_), the INV output it replaces (u_ahb._071_) and its group's tie net.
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
