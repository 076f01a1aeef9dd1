# Filter partition: one hardened master, placed four times at the top.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the planned 17,000 cells

[limits]
ir_drop_pct = 2.0                # the partition's share of the 3% per rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.482                # 133.65 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# OUTLINE
[[goal]]
figure = "die_area_um2"                   # 1,891.20 x 1,186.92 um at RTL freeze, 52% at final placement, with 1% for closure
max = 2267000
