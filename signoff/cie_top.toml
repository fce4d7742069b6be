# Top level sign-off
include = "signoff/cie_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cie_top/synth/synth.v"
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
lib = { slow = "build/cie_slice/views/cie_slice_ss.lib", typical = "build/cie_slice/views/cie_slice_tt.lib", fast = "build/cie_slice/views/cie_slice_ff.lib" }

[[macro]]
name = "cie_tm"
lef = "build/cie_tm/views/cie_tm.lef"
gds = "build/cie_tm/final.gds"
lib = { slow = "build/cie_tm/views/cie_tm_ss.lib", typical = "build/cie_tm/views/cie_tm_tt.lib", fast = "build/cie_tm/views/cie_tm_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings between clk_core and clk_fab

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_config.shadow[*]_reg", "u_status.hold[*]_reg", "u_config.u_ack_sync.data_in[0]_reg", "u_config.u_request_sync.data_in[0]_reg", "u_config.u_want_sync.data_in[0]_reg", "u_status.u_ack_sync.data_in[0]_reg", "u_status.u_request_sync.data_in[0]_reg", "u_status.u_alive_sync.data_in[0]_reg"]
reason = "in shift both clocks come from one tester clock at 10 ns in phase, and the SDC times these paths as one synchronous pair"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n"]
reason = "reset pins, asserted at once and released through two flops of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_request_sync.data_in[0]_reg", "u_status.u_request_sync.data_in[0]_reg"]
reason = "request of the four-phase handshake that carries the configuration snapshot to the core and the status to the fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ack_sync.data_in[0]_reg", "u_status.u_ack_sync.data_in[0]_reg"]
reason = "acknowledgment of each handshake, returned to the requesting side"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_want_sync.data_in[0]_reg"]
reason = "the core asks the fabric side for the snapshot again after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.u_alive_sync.data_in[0]_reg"]
reason = "core reset done, which holds the fabric's copy of core ready at 0 while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_config.shadow[*]_reg"]
reason = "configuration snapshot, loaded a cycle before the request rises and held until the acknowledgment returns"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold[*]_reg"]
reason = "status word, loaded a cycle before the request rises and held until the acknowledgment returns"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that the tester sets before the clocks run and holds through each mode"

[[mutants.keep]]
module = "cie_slice_commands"
reason = "Yosys writes the marker store's variable-index writes as part-selects that start below bit 0, and Verilator reads those as zero, so the module's Yosys form does not simulate as its RTL; the module is simulated as written"

[[mutants.keep]]
module = "cie_slice_reports"
reason = "Yosys writes the report queue's variable-index write as a part-select that starts below bit 0, and Verilator reads that as zero, so the module's Yosys form does not simulate as its RTL; the module is simulated as written"
