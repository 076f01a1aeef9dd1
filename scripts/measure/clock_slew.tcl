foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/$::env(DESIGN)/setup.tcl

read_views $::env(CORNER)
read_db $::env(DATABASE)

# The constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# The final layout is timed with the sign-off run's extraction. A placed database, which has no wires,
# can only be estimated from placement.
if {$::env(PARASITICS) eq "placement"} {
  set_parasitics
  estimate_parasitics -placement
} elseif {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  utl::error FLW 60 "parasitics $::env(PARASITICS) are missing"
}

# CLOCK TREE PINS
# Every pin on a net of the clock network: the tree's buffers, gates and muxes, and the sinks' clock pins.
set file [open $::env(OUT) w]
set pins 0
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 61 "clock net [$db_net getName] is not in the timing graph"
  }
  set net_clocks {}
  foreach pin [get_pins -of_objects $net] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    lappend net_clocks {*}$clocks
    puts $file "[get_full_name $pin]\t[join $clocks ,]\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
    incr pins
  }

  # A port has no clocks property, so it takes the clocks of its net.
  foreach port [get_ports -quiet -of_objects $net] {
    set clocks [lsort -unique $net_clocks]
    puts $file "[get_full_name $port]\t[join $clocks ,]\t[get_property $port slew_max_rise]\t[get_property $port slew_max_fall]"
    incr pins
  }
}
close $file
if {$pins == 0} {
  utl::error FLW 62 "no clock network found"
}
