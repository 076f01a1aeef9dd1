include = "signoff/filter_partition.limits.toml"
design = "designs/filter_partition.json"

[vars]
build = "build/filter_partition"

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
sdc = ["constraints/filter_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_partition.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The staging macros are not in the partition, but the top's bench around it needs their model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# The top's share of each link, from its floorplan. The partition keeps 2.76 ns of every link and
# 4.26 ns for its reset tree.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["desc_*", "res_*", "fetch_done", "bcast_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bcast_data[30]", "bcast_data[31]", "bcast_data[62]", "bcast_data[63]", "bcast_data[94]", "bcast_data[95]", "bcast_data[126]", "bcast_data[127]"]
reason = "bits 31:30 of every texel are zero in the fill format and are not stored"

[[allow]]
what = "unread_input"
names = ["bcast_tag_level[0]", "bcast_tag_column[0]", "bcast_tag_column[1]"]
reason = "the slot number, taken from the word address, already holds these tag bits"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by placement, after synthesis"
