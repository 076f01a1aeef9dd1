# Top 12's worst setup path after routing ran through two hold delay cells
# that the repair after global routing had put on the status counters' write
# term (1.94 ns of its -1.824 ns miss), so the surplus ones go first. Inside
# the incremental global route, remove_buffers stopped on the top with
# GRT-0703 (no route segment reaches a pin of the merged net), even with the
# net's wires and guides dropped first, so the incremental route is closed
# around the removal and the merged nets start with no route.
global_route -end_incremental -allow_congestion
remove_surplus_delay_cells $eco_hold_margin 1
remove_short_chains 3
global_route -start_incremental

# REPAIR ON THE EXTRACTION
# The staging pin buffers are dont_touch, so the repair buffers ahead of them
# and leaves them where they stand.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup {*}$legal_repair_args -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 30 -skip_pin_swap \
  {*}$eco_repair_args
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# The top's ECO routes only the nets it touched. Every round had routed each
# port and macro net again, and top 15's port nets grew with each round
# (scan_in[10] from 82 to 242 units of stored wire, req_ready from 77 to
# 328). Its first round run again with the touched nets alone (1,957 nets
# against 4,622) read the kept wires without DRT-1010, ended with the same
# 132 router violations after its antenna rounds, and started the second
# round at -2.233 ns against -2.181 (runs/top16.rst).
set eco_reroute_pinned 0

# A touched net whose new guides are more than twice as long as its old ones
# keeps the old ones where they still cover its pins (flow/eco.tcl). Top 16's
# first round without it started the second round at -2.470 ns (TNS -378.3
# ns), with net26735 rerouted round the spine at 0.855 pF; the same round
# with it kept the old guides of 11 of the 162 nets whose guides had more
# than doubled, net26735 among them, and the second round started at -1.393
# ns (TNS -30.7 ns) (runs/top16.rst).
set eco_guide_growth 2.0

# A port net keeps its old guides whenever they cover its pins. The port nets
# cross the partitions on TopMetal1 between the supply straps, one free track
# in a gcell column. In top 16's first round a hold buffer on fill_data[122]
# made it a touched net, the incremental global route sent it across the
# north-east partition in steps, and the router left it shorted to the
# straps on TopMetal1 and to the partition on Metal5 (sign-off's routing
# check). Marking the port nets dont_touch during the repairs changed
# nothing, since the hold repair does not read the mark (the same 323 hold
# buffers and 1,838 touched nets in a rerun of that round).
set eco_keep_port_guides 1
