# Sign-off of the flat pdct level, release 1.0
include = ["signoff/pdct.limits.toml", "signoff/pdct_modes.toml", "signoff/pdct_common.toml"]
design = "design.json"

[files]
synth = "build/synth/pdct.v"
def = "build/flow/results/asap7/pdct/base/6_final.def"
gds = "build/flow/results/asap7/pdct/base/6_final.gds"
