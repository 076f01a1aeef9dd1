set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set report $out/timing.rpt
set instances $::env(FLAT_INSTANCES)
set without_spef [expr {$::env(FLAT_NO_SPEF) eq "1"}]
file delete -force $report

proc section {name} {
  set file [open $::report a]
  puts $file "## $name"
  close $file
}

# INPUTS
# Every file is checked before the first read, so that a missing one stops
# the session with its name rather than with a link error further on.
set inputs [list liberty $::env(FLAT_LIBERTY) netlist $::env(FLAT_PARTITION_NETLIST) netlist $::env(FLAT_TOP_NETLIST)]
if {!$without_spef} {
  lappend inputs spef $::env(FLAT_TOP_SPEF) spef $::env(FLAT_PARTITION_SPEF)
}
foreach {kind paths} $inputs {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
      error "missing $kind $path"
    }
  }
}

section inputs
set file [open $report a]
puts $file "mode $mode"
puts $file "corner $corner"
foreach path $::env(FLAT_LIBERTY) {
  puts $file "liberty $path"
}
puts $file "netlist $::env(FLAT_TOP) $::env(FLAT_TOP_NETLIST)"
puts $file "netlist $::env(FLAT_PARTITION) $::env(FLAT_PARTITION_NETLIST)"
if {$without_spef} {
  puts $file "parasitics not read"
} else {
  puts $file "spef $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF)"
  foreach instance $instances {
    puts $file "spef $instance $::env(FLAT_PARTITION_SPEF)"
  }
}
close $file

# LINK
define_corners $corner
foreach path $::env(FLAT_LIBERTY) {
  read_liberty -corner $corner $path
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP)

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(FLAT_PARTITION)} {
    error "$instance is not an instance of $::env(FLAT_PARTITION)"
  }
  if {[$cell is_leaf] || [llength [get_cells -quiet $instance/*]] == 0} {
    error "$instance has no netlist of its own"
  }
}

# PARASITICS
# read_spef -corner starts a new set of parasitics for the corner, and
# -name adds to that set. Each partition copy is therefore read by name
# after the top, and a partition's port nets join the top's nets at the
# partition pins.
proc read_parasitics {} {
  read_spef -corner $::corner $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_spef -name $::corner -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}

if {!$without_spef} {
  read_parasitics
}

# CONSTRAINTS
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load reaches a net's reduced model only once the parasitics
# are read again.
if {!$without_spef} {
  read_parasitics
}

section parasitics
set file [open $report a]
if {$without_spef} {
  puts $file "not read"
} else {
  report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
  set listing [open $out/unannotated.rpt]
  set counted {"" 0 "partially " 0}
  set stated {}
  set kind ""
  set loaded 0
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count kind]} {
      dict set stated $kind $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      dict incr counted $kind
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "unannotated driver $name not found"
      }

      # Unread inputs and unused memory outputs drive no load and have no wire.
      set vertex [lindex [$pin vertices] end]
      set edges [$vertex out_edge_iterator]
      incr loaded [expr {$kind eq "" && [$edges has_next]}]
      $edges finish
    } elseif {$line ne ""} {
      error "unparsed line in $out/unannotated.rpt: $line"
    }
  }
  close $listing
  foreach kind {"" "partially "} {
    if {![dict exists $stated $kind] || [dict get $stated $kind] != [dict get $counted $kind]} {
      error "$out/unannotated.rpt does not list the ${kind}unannotated drivers that it counts"
    }
  }
  set unannotated [dict get $counted ""]
  set partial [dict get $counted "partially "]
  puts $file "unannotated drivers $unannotated"
  puts $file "unannotated drivers with loads $loaded"
  puts $file "partially unannotated drivers $partial"
}
close $file

# SLACK
foreach {name side} {setup max hold min} {
  section $name
  report_wns -$side -digits 4 >> $report
  report_tns -$side -digits 4 >> $report
  report_worst_slack -$side -digits 4 >> $report
  set file [open $report a]
  puts $file "violating endpoints $side [sta::endpoint_violation_count $side]"
  close $file
}

# BOUNDARY PATHS
set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
set path_count $::env(FLAT_PATHS)
report_checks -path_delay max -through $boundary -group_path_count $path_count -sort_by_slack \
  -format json > $out/boundary_setup.json
report_checks -path_delay min -through $boundary -group_path_count $path_count -sort_by_slack \
  -format json > $out/boundary_hold.json
report_checks -path_delay max -through $boundary -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 > $out/boundary_paths.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 >> $out/boundary_paths.rpt

# CLOCK ARRIVALS
# Each sink's early and late arrival of its active edge, less the time of
# the clock edge that launched it. Only propagated arrivals count, so an
# ideal clock leaves a sink out and the summary fails on it.
proc arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return [dict filter $found script {clock times} { expr {[dict size $times] == 2} }]
}

# The last clock gate on a sink's clock path, or none, for the table of
# insertion by sink group.
proc gate_above {pin transition} {
  set gate none
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  if {[$paths has_next]} {
    foreach step [[$paths next] pins] {
      # A port's pin gives every cell on its net, an instance's pin its own.
      set cell [get_cells -quiet -of_objects $step]
      if {[llength $cell] == 1 && [string match *lgcp* [get_property $cell ref_name]]} {
        set gate [get_full_name $cell]
      }
    }
  }
  $paths finish
  return $gate
}

proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Register clock pins take in the memories' functional clocks. Their BIST
# clocks are tied off, so other memory clock pins count only where a clock
# reaches them.
set registers [all_registers -clock_pins]
set memory_pins {}
foreach memory [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
    if {$pin ni $registers} {
      lappend memory_pins $pin
    }
  }
}

section sinks
set file [open $report a]
set unclocked 0
foreach {pins counted} [list $registers 1 $memory_pins 0] {
  foreach pin $pins {
    set edge [active_edge $pin]
    set found [arrivals $pin $edge]
    if {![dict size $found]} {
      incr unclocked $counted
    }
    dict for {clock times} $found {
      puts $file "sink $clock [ns [dict get $times min]] [ns [dict get $times max]] [get_full_name $pin]"
    }
    if {[dict size $found]} {
      puts $file "gate [gate_above $pin $edge] [get_full_name $pin]"
    }
  }
}
puts $file "unclocked registers $unclocked"

# A partition's insertion is bounded from both sides of its clock pin: from
# the top's cell that drives the pin, which charges the top's wire to the
# partition, and from the first cells inside, which leaves out the
# partition's own wire from the pin.
set clock_port $::env(FLAT_PARTITION_CLOCK)
foreach instance $instances {
  set net [get_nets -of_objects [get_pins $instance/$clock_port]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend drivers [sta::get_port_pin $port]
  }
  if {[llength $drivers] != 1} {
    error "the clock pin of $instance has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  dict for {clock times} [arrivals $driver rise] {
    puts $file "root $instance $clock [ns [dict get $times min]] [ns [dict get $times max]] [get_full_name $driver]"
  }

  set first {}
  set loads [get_pins -quiet -of_objects [get_nets $instance/$clock_port] -filter "direction == input && is_hierarchical == 0"]
  foreach pin $loads {
    dict for {clock times} [arrivals $pin rise] {
      set middle [expr {([dict get $times min] + [dict get $times max]) / 2}]
      if {![dict exists $first $clock] || $middle < [lindex [dict get $first $clock] 0]} {
        dict set first $clock [list $middle $times $pin]
      }
    }
  }
  dict for {clock entry} $first {
    lassign $entry middle times pin
    puts $file "entry $instance $clock [ns [dict get $times min]] [ns [dict get $times max]] [get_full_name $pin]"
  }
}
puts $file "## end"
close $file
