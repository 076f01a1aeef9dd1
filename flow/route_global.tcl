foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level with hardened blocks places diodes at their pins first.
if {[file exists flow/$::env(DESIGN)/diodes.tcl]} {
  source flow/$::env(DESIGN)/diodes.tcl
}

# GLOBAL ROUTE
# Metal2 is kept light because the detailed router spends most of its time on pin access there.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON THE ROUTES
# Routed wires read slower than the placement estimate, so setup and hold are
# repaired once more on them, and only the changed nets are routed again.
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_passes 30 -skip_pin_swap {*}$legal_repair_args
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_1_grt_timing.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build/reports/5_1_antenna.txt

# FILL
# Filler cells go in before detailed routing, so that the router sees the final rows.
filler_placement $fill_cells
global_connect
check_placement
write_db $build/5_1_grt.odb
