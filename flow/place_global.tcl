foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
read_db $build/2_floorplan.odb
read_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers

global_placement -density $place_density -timing_driven {*}$global_place_args
# Cells that the level's floorplan placed FIRM (the top's status counters)
# stood fixed through the global placement, which drew their logic to them;
# from here on they are placed cells like any other.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
repair_tie_fanout -separation 2 -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 -max_fanout 8 sg13g2_tielo/L_LO
scan_stitch
global_connect

check_unconstrained
check_macros
check_supply -floorplanning
estimate_parasitics -placement
report_slow_timing $build/reports/3_place_gp_timing.txt
write_db $build/3_place_gp.odb
write_floorplan_report $build/reports/3_place_gp.json
