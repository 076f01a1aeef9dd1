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
global_route -congestion_iterations $route_congestion_iterations {*}$route_congestion_args -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON THE ROUTES
# Routed wires read slower than the placement estimate, so setup and hold are
# repaired once more on them, and the whole design is routed again: the
# incremental router spent over 20 minutes in overflow iterations after the
# repair, where a full global route takes under a minute.
# Extracted wires read slower than the global-route estimate, so setup is repaired
# with a margin, and slew and capacitance with one too.
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 30 -skip_pin_swap {*}$legal_repair_args
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement {*}$legalize_args
global_route -congestion_iterations $route_congestion_iterations {*}$route_congestion_args -congestion_report_file $build/reports/5_1_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_1_grt_timing.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 {*}$route_congestion_args
check_antennas -report_file $build/reports/5_1_antenna.txt

# FILL
# Filler cells go in before detailed routing, so that the router sees the final rows.
filler_placement $fill_cells
global_connect
check_placement
write_db $build/5_1_grt.odb
