# Sign-off of the 1 GHz grade, laid out anew from the release 1.2 sources
include = ["signoff/pdct1g.limits.toml", "signoff/pdct_common.toml"]
name = "pdct1g"
design = "build/grade-1g/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pdct1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct1g_shift.sdc"]

[files]
synth = "build/grade-1g/synth/pdct.v"
def = "build/grade-1g/flow/results/asap7/pdct/base/6_final.def"
gds = "build/grade-1g/flow/results/asap7/pdct/base/6_final.gds"

# The grade drops in for the 850 MHz part, so its outside stays that of the routed 1.2 layout.
[frozen]
start = "build/eco-1.2/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
