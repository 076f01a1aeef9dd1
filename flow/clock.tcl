foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
read_db $build/3_place.odb
read_flow_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level with hardened blocks builds its tree in steps of its own, defined in
# flow/LEVEL/clock_tree.tcl: before_clock_tree, after_clock_tree and the extra
# arguments of the tree builder.
set cts_extra_args {}
if {[file exists flow/$::env(DESIGN)/clock_tree.tcl]} {
  source flow/$::env(DESIGN)/clock_tree.tcl
}

# CLOCK TREE
# The stock clock wire is close to Metal2 and builds a tree about 0.4 ns
# deeper than the routed one, so the tree is estimated on a middle layer.
set_wire_rc -clock -layer $clock_wire_layer

# Sign-off limits clock-pin slew to 150 ps at the typical corner. The tree is built and
# repaired against a flow-only limit at the slow corner that gives about that.
set_max_transition $clock_max_slew -clock_path [all_clocks]

# The cell library limits every net to a fanout of 8, the tree's leaves included.
repair_clock_inverters
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -repair_clock_nets -apply_ndr $cts_ndr {*}$cts_extra_args
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}
detailed_placement {*}$legalize_args

# REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_max_transition $clock_max_slew -clock_path [all_clocks]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_passes $clock_setup_passes -skip_pin_swap {*}$first_repair_args
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement {*}$legalize_args
remove_buffer_chains 8
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_pin_swap {*}$legal_repair_args
detailed_placement {*}$legalize_args
global_connect
check_placement -verbose
check_supply

estimate_parasitics -placement
report_stage_timing $build/reports/4_cts_timing.txt
write_db $build/4_cts.odb
write_floorplan_report $build/reports/4_cts.json
