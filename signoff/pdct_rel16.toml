# Sign-off of release 1.6 of the 850 MHz part, synthesized from the release 1.6 sources and laid out
# anew with the release 1.0 flow
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdct-rel16"
design = "build/eco-1.6/design.json"

[files]
synth = "build/eco-1.6/synth/pdct.v"
def = "build/eco-1.6/layout/results/asap7/pdct/base/6_final.def"
gds = "build/eco-1.6/layout/results/asap7/pdct/base/6_final.gds"

# The new layout keeps the block's outside from the routed release 1.5 database.
[frozen]
start = "build/eco-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
