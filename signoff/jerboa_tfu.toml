include = "signoff/jerboa_tfu.limits.toml"
design = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/jerboa_tfu"
partition = "build/filter_partition"

[files]
synth = "$build/synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# POWER
[power]
workload = "+test=workload_two +latency_min=8 +latency_max=8"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jerboa_tfu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jerboa_tfu.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "filter_partition"
lef = "$partition/filter_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/filter_partition_slow.lib", typical = "$partition/filter_partition_typ.lib", fast = "$partition/filter_partition_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through and the tester drives reset in step with the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes with OKAY, unmapped offsets included"

[[allow]]
what = "constant_output"
names = ["pix_data[30]", "pix_data[31]", "pix_data[62]", "pix_data[63]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]"]
reason = "the pixel beat and the request word define these bits as zero"

[[allow]]
what = "unread_input"
names = ["desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved descriptor bits, ignored by definition"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by placement, after synthesis"
