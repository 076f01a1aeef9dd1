# Top level: dealer, staging, fill broadcast, reorder and registers, with four filter partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                    # the top's own logic as first synthesized (47,970); the planned 13,000 was corrected

[limits]
ir_drop_pct = 1.0                # the top's share of the 3% per rail

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.482                # 133.65 MHz, 1.8 times the 74.25 MHz video clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.964               # 66.825 MHz, core clock divided by two
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# PORT BUDGETS
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fill_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.0]            # on axi_clk
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]            # resets and test pins that the SDC times in functional mode
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]           # a quarter of the shift period for the chip's test wiring
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_kcycle"        # two probes on every pixel: 1080p59.94 needs 930
min = 930

[[goal]]
figure = "bench_pixels_per_kcycle_four"   # four probes on every pixel: 1080i59.94 needs 465
min = 465

# OUTLINE
[[goal]]
figure = "die_area_um2"                   # 3,821.76 x 3,046.68 um at RTL freeze, with 1% for closure
max = 11760000
