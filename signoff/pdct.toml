# Sign-off of the flat pdct level
include = "signoff/pdct.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pdct.v"
def = "build/flow/results/asap7/pdct/base/6_final.def"
gds = "build/flow/results/asap7/pdct/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct_shift.sdc"]

# Behavioural SRAM models of our own: registered read, a write replaces the word.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Scan ports rest in the functional mode; their first and last flops still get the tester's quarter period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
