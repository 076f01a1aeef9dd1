foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
read_db $build/3_place_gp.odb
read_flow_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
if {[llength $pin_buffers]} {
  buffer_macro_pins {*}$pin_buffers
}

# A weak gate can be left driving a millimetre of wire within its Liberty
# limits, which global routing then makes the worst path. Long nets are
# buffered whatever their load.
repair_design -max_wire_length $max_wire_length

repair_timing -setup -repair_tns 100 -max_passes 50 -skip_pin_swap {*}$first_repair_args
detailed_placement

# Legalization moves a few upsized cells far enough to matter, so setup is
# repaired once more on the legal placement.
remove_buffer_chains 8
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_pin_swap {*}$legal_repair_args
detailed_placement
global_connect
check_placement -verbose
check_supply

estimate_parasitics -placement
report_slow_timing $build/reports/3_place_timing.txt
write_db $build/3_place.odb
write_floorplan_report $build/reports/3_place.json
