foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args {*}$route_first_args

# ANTENNAS
# Diodes need room, so the fillers come out for each repair and go back
# before the router runs again. Each round reroutes only what it touched.
set round 1
while {[check_antennas -report_file $build/reports/5_2_antenna_$round.txt] && $round <= 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20 {*}$route_congestion_args
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args {*}$route_round_args
  incr round
}
check_antennas -report_file $build/reports/5_2_antenna.txt
write_db $build/5_2_route.odb
