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

[[extra_bench]]
top = "cie_tm_tb"
files = ["tb/cie_tm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=purge", "+test=detect", "+test=alloc", "+test=release", "+test=cim", "+test=report", "+test=queues", "+test=backoff"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, so test_mode reaches no logic here; the port keeps the test interface that the top drives into every partition"

[[allow]]
what = "unread_input"
names = ["ack_data[0]", "ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[1]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[2]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[9]"]
reason = "acknowledgment fields that the tree manager does not need: bits 2:0 are zero by format, and the op and tree repeat the command that it is waiting for, so only the status is read"

[[allow]]
what = "unread_input"
names = ["dep_data[116]", "dep_data[117]", "dep_data[118]", "dep_data[119]", "dep_data[120]", "dep_data[121]", "dep_data[122]", "dep_data[123]", "dep_data[124]", "dep_data[125]", "dep_data[126]", "dep_data[127]", "dep_data[20]", "dep_data[21]", "dep_data[22]", "dep_data[23]", "dep_data[24]", "dep_data[25]", "dep_data[26]", "dep_data[27]", "dep_data[28]", "dep_data[29]", "dep_data[30]", "dep_data[31]", "dep_data[52]", "dep_data[53]", "dep_data[54]", "dep_data[55]", "dep_data[56]", "dep_data[57]", "dep_data[58]", "dep_data[59]", "dep_data[60]", "dep_data[61]", "dep_data[62]", "dep_data[63]", "dep_data[84]", "dep_data[85]", "dep_data[86]", "dep_data[87]", "dep_data[88]", "dep_data[89]", "dep_data[90]", "dep_data[91]", "dep_data[92]", "dep_data[93]", "dep_data[94]", "dep_data[95]"]
reason = "bits 31:20 of each depth sample, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["cim_rx_data[112]", "cim_rx_data[113]", "cim_rx_data[176]", "cim_rx_data[177]", "cim_rx_data[240]", "cim_rx_data[241]", "cim_rx_data[48]", "cim_rx_data[49]"]
reason = "bits 49:48 of each received CIM, zero by format"

[[allow]]
what = "unread_input"
names = ["drn_data[0]", "drn_data[16]", "drn_data[17]", "drn_data[18]", "drn_data[19]", "drn_data[1]", "drn_data[20]", "drn_data[2]", "drn_data[32]", "drn_data[33]", "drn_data[34]", "drn_data[35]", "drn_data[36]", "drn_data[3]", "drn_data[48]", "drn_data[49]", "drn_data[4]", "drn_data[50]", "drn_data[51]", "drn_data[52]"]
reason = "bits 4:0 of each returned marker, zero by format"

[[allow]]
what = "constant_output"
names = ["cim_tx_data[48]", "cim_tx_data[49]", "cim_tx_data[112]", "cim_tx_data[113]", "cim_tx_data[176]", "cim_tx_data[177]", "cim_tx_data[240]", "cim_tx_data[241]"]
reason = "bits 49:48 of each CIM sent, zero by format"

[[allow]]
what = "constant_output"
names = ["cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]"]
reason = "bits 52:48 of the command word, zero by format"
