set top jerboa_tfu
set partition_master filter_partition
set staging_master RM_IHPSG13_1P_256x64_c2_bm_bist
sram_views $staging_master
lappend macro_lefs $::env(BUILD_DIR)/../$partition_master/$partition_master.lef
foreach corner {slow typ fast} {
  lappend macro_libs($corner) $::env(BUILD_DIR)/../$partition_master/${partition_master}_$corner.lib
}

# FLOORPLAN
set margin_x 4.8
set margin_y 3.78
# At 152 rows (575 um) the spine held its cells at 65% after placement and
# 75% after the tree, and its global route did not converge.
set spine_rows 176                    ;# 665.28 um
set channel_sites 62                  ;# 29.76 um, within the 30 um limit
set staging_gap 30.24
# The staging rows sit against the spine's edges. With an 80 um channel
# between them, the logic above and below the rows reached across them only on
# TopMetal1, and 616 nets crossed the west pair after the tree.
set staging_channel 400.0
set staging_halo 10.0
# Each staging macro brings 346 Metal2 pins out along its channel edge, about
# one on every Metal2 track. In top 28 the rows in front of them were 87 to 97%
# full at the global route, and all 284 violations left by its detailed route
# lay at the north-west macro's pin edge, with pin wires forced onto Metal4
# into the macro's supply pins. A strip of two rows in front of each pin edge
# is kept clear of cells, short of the pin buffers.
set staging_pin_strip 7.56
# Pin fan-out strips in front of the partitions' pin runs (floorplan.tcl).
set pin_keepout 15.12                  ;# four rows
set pin_run_gap 30.0                   ;# pins closer than this form one run
set pin_run_margin 10.0                ;# the strip reaches this far beyond a run's end pins
# Over the partitions the global router finds about one free TopMetal1 track
# in each gcell column. With the north and south pins 1,400 um apart, the
# ports overflowed into gcells of no horizontal capacity (7,664 after 100
# iterations), so the pins spread over most of the width.
set edge_pin_span 3400.0               ;# north and south pins, centred

# POWER GRID
set strap_width 3.0
set strap_pitch 60.0
set strap_offset 19.8                  ;# the partition's 4.8 um margin and its 15 um offset
set top_strap_width 5.0
set top_strap_pitch 80.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# PLACEMENT
set signal_layers Metal2-TopMetal1
set place_density 0.50

# The placer's second timing-driven repair, kept at 20% overflow, made the
# top's global placement diverge (HPWL from 4.7 to 21 m, first run of top 7).
# The top takes only the first, at 64%.
set global_place_args {-timing_driven_net_reweight_overflow {64}}

# REPAIR
# The staging macros' outputs drove up to 91.6 fF against their 64 fF limit,
# and their inputs saw slews up to 0.854 ns against 0.595 (top 11), so each of
# their signal pins gets a buffer of its own in the channel in front of it,
# 3 um beyond the halo.
set pin_buffers [list [list $staging_master] sg13g2_buf_4 [expr {$staging_halo + 3.0}] {A_CLK A_DLY A_BIST_*}]

# At 400 um, the long-wire repair put 10,145 buffers into top 8 (a fifth of
# its logic), and the legalizer piled those meant for the stretches over the
# partitions and staging macros in rows at the spine's edges: the rows in
# front of the staging macros were 100% full, and most of the detailed
# router's violations lay there. The resizer gives 1,471 um as the length
# below which buffers only add delay.
set max_wire_length 1000
# Most north and south ports lie over a partition, so their buffers are
# legalized into the spine up to 1.3 mm from the port, and the setup repair
# took some of them out: top 15's worst setup path began on scan_in[10],
# whose port drove 659 fF (1.01 ns) to a buffer 1.6 mm away, and req_ready's
# drove 427 fF. Each signal port gets a buf_8, and no setup repair of the
# top takes out buffers (dont_touch on the port buffers stopped
# repair_design with RSZ-3006, inserting ahead of a dont_touch load).
set port_buffer_cell sg13g2_buf_8
set first_repair_args -skip_buffer_removal
# With long wires allowed, weak gates drove them unbuffered: in top 9 a
# nor3_1 on the deal loop drove 155 fF at a 2.98 ns slew (the library allows
# 2.5 ns), and the loop missed setup by 2.67 ns after extraction, against
# 0.88 ns on the global route. The top's repairs hold data slews to 1 ns at
# the slow corner, a limit of the flow only.
set data_max_slew 1.0
# Setup repair strung up to 20 single buffers on the deal paths and then
# failed on them. The chains are removed after the first repair of a stage,
# and the later repairs only size and clone. No setup repair of the top
# takes out a buffer (see the port buffers above).
set legal_repair_args {-skip_buffering -skip_buffer_removal}

# The spine beside the staging macros fills up with the tree's buffers, and
# the legalizer's default reach of 500 sites and 100 rows left 11 cells
# unplaced (DPL-0036) after the first clock tree.
set legalize_args {-max_displacement {2000 300}}

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Buffers every 100 um and clock wires estimated on Metal3 gave trees of 1.25
# to 6.61 ns. Every 400 um on Metal5, the top's sinks came to 1.15 to 4.48 ns,
# with a third less overflow after the tree (runs/partition_eco_and_top_congestion.rst).
set cts_buffer_distance 400
set cts_cluster_diameter 60
set hold_margin 0.05
# The tree's wires carry no non-default rule: under the builder's rule the
# global router spent its overflow iterations dropping the rule net by net and
# did not converge at either level.
set cts_ndr none
# The top's first trees leave several ns of skew. Setup repair then works for
# hours and hold repair fills the spine with delay cells, so both are bounded
# until the tree is balanced.
set clock_setup_passes 10
set hold_buffer_percent 5
set clock_max_slew 0.2               ;# slow corner, for 150 ps at typical
set clock_layers Metal2-TopMetal1
# The tree's wires are estimated on Metal4. On Metal5, whose capacitance
# the platform gives as half the other layers', top 15's balance step saw
# its gated registers 0.51 to 1.11 ns (0.67 on average) earlier than they
# were once routed and extracted; on Metal4 it read the same placement 0.07
# to 0.53 ns (0.19) early, with the spread of the gate groups' means as
# routed (runs/top16.rst).
set clock_wire_layer Metal4

# ROUTING
# Over the partitions the global router's overflow iterations push the port
# nets sideways into gcells of no horizontal capacity: top 7's routes after
# the tree had 139 of overflow after 3 iterations, 485 after 10 and 8,039
# after 20, all but the first mostly over the partitions. The top's full
# global routes stop after 3 iterations and leave what is left, all in the
# spine, to the detailed router. repair_antennas resets the router's
# congestion allowance unless it is given again, and its incremental route
# then stops with GRT-0232 (fourth run of top 7).
set route_congestion_iterations 3
set route_congestion_args {-allow_congestion}
# The spine's global-route overflow left the detailed router of top 7 with
# 52,459 violations after its first iteration, 6,521 after its fourth and
# 3,657 after its eighth, each iteration taking 11 to 16 minutes and removing
# under 10% of the rest. Top 8 stopped after six iterations and each antenna
# round after two. With the spine's overflow down from 570 to 9, top 9's
# first call went from 43,872 violations to 13 in ten iterations, but the
# diodes of its three antenna rounds brought 4,816, and three iterations a
# round left 1,615. Each call now stops after ten iterations, so that a run
# still ends within the working day when the router does not converge.
set route_first_args {-droute_end_iter 9}
set route_round_args {-droute_end_iter 9}

set route_setup_margin 0.15
set route_slew_margin 10
set route_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
