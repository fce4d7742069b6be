# Port slice sign-off
include = "signoff/cie_slice.limits.toml"
design = "designs/cie_slice.json"

[files]
synth = "build/cie_slice/synth/synth.v"
odb = "build/cie_slice/final.odb"
gds = "build/cie_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cie_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.v"]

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
top = "cie_slice_tb"
files = ["tb/cie_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=5"]

# One-line faults of the scrubber's record of the ways done in a set; the
# slice bench's directed run catches each (scrub pass beside lane writes,
# scrub read again after a dropped write)
[[fault]]
name = "scrub_done_inverted"
patch = "tests/faults/scrub_done_inverted.patch"
command = "make slice-directed"
says = "dead entries survived a scrub pass beside lane writes"

[[fault]]
name = "scrub_done_held"
patch = "tests/faults/scrub_done_held.patch"
command = "make slice-directed"
says = "a way aged twice in one pass"

[[mutants.keep]]
module = "cie_slice_commands"
reason = "Yosys writes the marker store's variable-index writes as part-selects that start below bit 0, and Verilator reads those as zero, so the module's Yosys form does not simulate as its RTL; the module is simulated as written"

[[mutants.keep]]
module = "cie_slice_reports"
reason = "Yosys writes the report queue's variable-index write as a part-select that starts below bit 0, and Verilator reads that as zero, so the module's Yosys form does not simulate as its RTL; the module is simulated as written"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, so test_mode reaches no logic here; the port keeps the test interface that the top drives into every partition"

[[allow]]
what = "unread_input"
names = ["cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "bits 52:48 of the command word, zero by format, and bits of the descriptor that the specification leaves unused"

[[allow]]
what = "constant_output"
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[5]", "qa_queue[0]", "qa_queue[1]", "qa_queue[2]", "qa_queue[3]", "qa_queue[4]", "qa_queue[5]", "qa_queue[6]", "qa_queue[7]", "qa_queue[15]", "qa_queue[16]", "qa_queue[17]", "qa_queue[18]", "qa_queue[19]", "qa_queue[20]"]
reason = "bits that the queue-assignment format fixes at 0 (bits 4:0 of both lanes, and lane 0's sender, final and upper kind bits, since markers leave on lane 1 alone), and acknowledgment bits 2:0 (zero by format) and 5, the high bit of a status that never exceeds 2"
