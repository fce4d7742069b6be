# Top level sign-off
include = "signoff/cie_top.limits.toml"
design = "design.json"
patience = 4

name = "cie_top-$rev"

# Outline revision and its build folder: rev = "base" in build/cie_top for the first, and
# -D rev=rev2 -D top_build=build/cie_top_rev2 -D frozen_start=build/cie_top/final.v for the second.
# The frozen start of the first revision is its own routed database before the ECO, which may only
# add and resize buffers; the second revision starts from the first revision's final netlist, since
# the RTL and the partitions' netlists are frozen for the outline change.
[vars]
rev = "base"
top_build = "build/cie_top"
frozen_start = "build/cie_top/detail_route.odb"

[files]
synth = "$top_build/synth/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[frozen]
start = "$frozen_start"
keep = ["logic"]
reason = "the ECO stage and the second outline revision change sizes, buffers and places only"

# Pin order of the revision, as the neighbouring blocks read it (make handoff-pins)
[[rebuilt]]
committed = "doc/pins/cie_top-$rev.txt"
built = "$top_build/views/pin_order.txt"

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
reason = "configuration snapshot, loaded a cycle before the request rises and held until the acknowledgment returns; a fabric reset reloads it three clk_fab cycles in, after the core can take it under the clock relation of the integration guide, section Clocks"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold[*]_reg"]
reason = "status word, loaded a cycle before the request rises and held until the acknowledgment returns; a core reset reloads it about eleven clk_core cycles after the request falls, after the fabric side can take it under the clock relation of the integration guide, section Clocks"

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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "AHB-Lite controls that the slave does not need: it serves word transfers only, takes bursts as single transfers, ignores the protection bits, and needs only bit 1 of the transfer type"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write-data bits 31:20, above the widest register field"

[[allow]]
what = "unread_input"
names = ["dep_data[116]", "dep_data[117]", "dep_data[118]", "dep_data[119]", "dep_data[120]", "dep_data[121]", "dep_data[122]", "dep_data[123]", "dep_data[124]", "dep_data[125]", "dep_data[126]", "dep_data[127]", "dep_data[20]", "dep_data[21]", "dep_data[22]", "dep_data[23]", "dep_data[24]", "dep_data[25]", "dep_data[26]", "dep_data[27]", "dep_data[28]", "dep_data[29]", "dep_data[30]", "dep_data[31]", "dep_data[52]", "dep_data[53]", "dep_data[54]", "dep_data[55]", "dep_data[56]", "dep_data[57]", "dep_data[58]", "dep_data[59]", "dep_data[60]", "dep_data[61]", "dep_data[62]", "dep_data[63]", "dep_data[84]", "dep_data[85]", "dep_data[86]", "dep_data[87]", "dep_data[88]", "dep_data[89]", "dep_data[90]", "dep_data[91]", "dep_data[92]", "dep_data[93]", "dep_data[94]", "dep_data[95]"]
reason = "bits 31:20 of each depth sample, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["desc_data[1005]", "desc_data[1006]", "desc_data[1007]", "desc_data[1008]", "desc_data[1009]", "desc_data[1010]", "desc_data[1011]", "desc_data[1012]", "desc_data[1013]", "desc_data[1014]", "desc_data[1015]", "desc_data[1016]", "desc_data[1017]", "desc_data[1018]", "desc_data[1019]", "desc_data[1020]", "desc_data[1021]", "desc_data[1022]", "desc_data[1023]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]", "desc_data[365]", "desc_data[366]", "desc_data[367]", "desc_data[368]", "desc_data[369]", "desc_data[370]", "desc_data[371]", "desc_data[372]", "desc_data[373]", "desc_data[374]", "desc_data[375]", "desc_data[376]", "desc_data[377]", "desc_data[378]", "desc_data[379]", "desc_data[380]", "desc_data[381]", "desc_data[382]", "desc_data[383]", "desc_data[493]", "desc_data[494]", "desc_data[495]", "desc_data[496]", "desc_data[497]", "desc_data[498]", "desc_data[499]", "desc_data[500]", "desc_data[501]", "desc_data[502]", "desc_data[503]", "desc_data[504]", "desc_data[505]", "desc_data[506]", "desc_data[507]", "desc_data[508]", "desc_data[509]", "desc_data[510]", "desc_data[511]", "desc_data[621]", "desc_data[622]", "desc_data[623]", "desc_data[624]", "desc_data[625]", "desc_data[626]", "desc_data[627]", "desc_data[628]", "desc_data[629]", "desc_data[630]", "desc_data[631]", "desc_data[632]", "desc_data[633]", "desc_data[634]", "desc_data[635]", "desc_data[636]", "desc_data[637]", "desc_data[638]", "desc_data[639]", "desc_data[749]", "desc_data[750]", "desc_data[751]", "desc_data[752]", "desc_data[753]", "desc_data[754]", "desc_data[755]", "desc_data[756]", "desc_data[757]", "desc_data[758]", "desc_data[759]", "desc_data[760]", "desc_data[761]", "desc_data[762]", "desc_data[763]", "desc_data[764]", "desc_data[765]", "desc_data[766]", "desc_data[767]", "desc_data[877]", "desc_data[878]", "desc_data[879]", "desc_data[880]", "desc_data[881]", "desc_data[882]", "desc_data[883]", "desc_data[884]", "desc_data[885]", "desc_data[886]", "desc_data[887]", "desc_data[888]", "desc_data[889]", "desc_data[890]", "desc_data[891]", "desc_data[892]", "desc_data[893]", "desc_data[894]", "desc_data[895]"]
reason = "bits 127:109 of each descriptor lane, reserved and ignored"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hresp"]
reason = "read-data bits that are 0 in every register, the ID register included"

[[allow]]
what = "constant_output"
names = ["qa_queue[0]", "qa_queue[1]", "qa_queue[2]", "qa_queue[3]", "qa_queue[4]", "qa_queue[5]", "qa_queue[6]", "qa_queue[7]", "qa_queue[15]", "qa_queue[16]", "qa_queue[17]", "qa_queue[18]", "qa_queue[19]", "qa_queue[20]", "qa_queue[32]", "qa_queue[33]", "qa_queue[34]", "qa_queue[35]", "qa_queue[36]", "qa_queue[37]", "qa_queue[38]", "qa_queue[39]", "qa_queue[47]", "qa_queue[48]", "qa_queue[49]", "qa_queue[50]", "qa_queue[51]", "qa_queue[52]", "qa_queue[64]", "qa_queue[65]", "qa_queue[66]", "qa_queue[67]", "qa_queue[68]", "qa_queue[69]", "qa_queue[70]", "qa_queue[71]", "qa_queue[79]", "qa_queue[80]", "qa_queue[81]", "qa_queue[82]", "qa_queue[83]", "qa_queue[84]", "qa_queue[96]", "qa_queue[97]", "qa_queue[98]", "qa_queue[99]", "qa_queue[100]", "qa_queue[101]", "qa_queue[102]", "qa_queue[103]", "qa_queue[111]", "qa_queue[112]", "qa_queue[113]", "qa_queue[114]", "qa_queue[115]", "qa_queue[116]"]
reason = "bits that the queue-assignment format fixes at 0 and that the top ties: bits 4:0 of both lanes, and lane 0's sender, final and upper kind bits, since markers leave on lane 1 alone"
