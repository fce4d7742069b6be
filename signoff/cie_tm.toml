# Tree manager sign-off
include = "signoff/cie_tm.limits.toml"
design = "designs/cie_tm.json"

[files]
synth = "build/cie_tm/synth/synth.v"
odb = "build/cie_tm/final.odb"
gds = "build/cie_tm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cie_tm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_tm.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.v"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
