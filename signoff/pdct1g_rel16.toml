# Sign-off of release 1.6 of the 1 GHz grade, synthesized from the release 1.6 sources and laid out
# anew with the grade's flow
include = ["signoff/pdct1g.limits.toml", "signoff/pdct_common.toml"]
name = "pdct1g-rel16"
design = "build/grade-1g-1.6/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pdct1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct1g_shift.sdc"]

[files]
synth = "build/grade-1g-1.6/synth/pdct.v"
def = "build/grade-1g-1.6/layout/results/asap7/pdct/base/6_final.def"
gds = "build/grade-1g-1.6/layout/results/asap7/pdct/base/6_final.gds"

# The new layout keeps the outside, which the 850 MHz part shares, from the grade's routed release
# 1.5 database.
[frozen]
start = "build/grade-1g-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
