# Top level sign-off
include = "signoff/cie_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cie_top/synth.v"
odb = "build/cie_top/final.odb"
gds = "build/cie_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cie_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.v"]

[[macro]]
name = "cie_slice"
lef = "build/cie_slice/views/cie_slice.lef"
gds = "build/cie_slice/final.gds"
lib = { slow = "build/cie_slice/views/cie_slice_SS.lib", typical = "build/cie_slice/views/cie_slice_TT.lib", fast = "build/cie_slice/views/cie_slice_FF.lib" }

[[macro]]
name = "cie_tm"
lef = "build/cie_tm/views/cie_tm.lef"
gds = "build/cie_tm/final.gds"
lib = { slow = "build/cie_tm/views/cie_tm_SS.lib", typical = "build/cie_tm/views/cie_tm_TT.lib", fast = "build/cie_tm/views/cie_tm_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
