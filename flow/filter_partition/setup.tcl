set top filter_partition
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
sram_views $bank_master

# FLOORPLAN
set core_width 1881.60                ;# 3920 sites
set core_rows 312                     ;# 1179.36 um, 52% after the clock tree and repair
set margin_x 4.8
set margin_y 3.78
set halo 20.0
set pin_channel 80.0
set outer_pins {20.0 240.0}           ;# descriptor, result, reset and test pins
set fill_pin_span 160.0
set fill_pin_clearance 50.0           ;# keeps the fill pins west of the staging block at the top

# POWER GRID
set strap_width 3.0
set strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# PLACEMENT
set signal_layers Metal2-Metal5
set place_density 0.60
set global_place_args {}

# REPAIR
# The flow's macro pin buffers are not used here. They are dont_touch, and
# repair_design stopped on the first long net into one (RSZ-3006 at the
# shared B_ADDR[7] of banks 0 and 1). Each bank address pin gets a register of
# its own in the RTL instead.
set pin_buffers {}
set max_wire_length 400
# Setup read 0.46 ns worse at global route than after the tree (partition 7),
# so the last repairs of placement and of the clock stage keep the route's
# margin as well. The global route's repair takes its margin from here too,
# since these arguments come last on its command line.
set legal_repair_args {-setup_margin 0.3}
set legalize_args {}

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Buffers every 100 um made each 100 um of trunk cost about 0.11 ns, and the
# sinks reached 2.4 to 2.9 ns (partition 7). Every 350 um the estimate gives
# 2.0 to 2.3 ns on partition 7's placement.
set cts_buffer_distance 350
set cts_cluster_diameter 60
set hold_margin 0.1
# The tree's wires carry no non-default rule: under the builder's rule the
# global router spent its overflow iterations dropping the rule net by net and
# did not converge at either level.
set cts_ndr none
set clock_setup_passes 50
set hold_buffer_percent 20
set clock_max_slew 0.2               ;# slow corner, for 150 ps at typical
set clock_layers Metal2-Metal5
# On a Metal3 estimate the tree was balanced, but on the global routes its
# long wires to the clock gates came out 0.2 ns faster and the sinks spread
# over 0.6 ns at the slow corner (partition 9). A Metal4 estimate left 0.41.
set clock_wire_layer Metal4

# ROUTING
# The stall path from fetch_select read +0.03 ns on the global routes and
# -0.194 ns after the detailed route, where two weak cells in bank 2's fetch
# unit drove routed wires far longer than their estimate (partition 10).
set route_setup_margin 0.3
set route_slew_margin 10
set route_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.05}   ;# Metal5 overflowed by one track in the bank pin channel at 0.1
set route_congestion_iterations 100
set route_congestion_args {}
set route_first_args {}
set route_round_args {}
set route_bottom Metal1
set route_top Metal5
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
