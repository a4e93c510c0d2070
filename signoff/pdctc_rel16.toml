# Sign-off of release 1.6 of the compact derivative, synthesized from the release 1.6 sources and
# laid out anew with the derivative's flow
include = ["signoff/pdctc.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
name = "pdctc-rel16"
design = "build/compact-1.6/design.json"

[files]
synth = "build/compact-1.6/synth/pdct.v"
def = "build/compact-1.6/layout/results/asap7/pdct/base/6_final.def"
gds = "build/compact-1.6/layout/results/asap7/pdct/base/6_final.gds"

# The new layout keeps the derivative's outside from its routed release 1.5 database.
[frozen]
start = "build/compact-1.5/flow/results/asap7/pdct/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
