set view $::env(BOUNDARY_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
set partition $::env(FLAT_PARTITION)
set skipped [concat $::env(FLAT_PARTITION_CLOCK) $::env(BOUNDARY_SUPPLIES)]
set report [open $out/boundary.rpt w]
file delete -force $out/paths.rpt

# INPUTS
# The top alone takes the partition as its Liberty view, the flat session
# takes the partition's netlist and parasitics as flat timing does.
set liberty $::env(FLAT_LIBERTY)
set netlists [list $::env(FLAT_TOP) $::env(FLAT_TOP_NETLIST)]
set spefs [list $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF)]
switch $view {
  top {
    lappend liberty $::env(BOUNDARY_LIBERTY)
  }
  flat {
    lappend netlists $partition $::env(FLAT_PARTITION_NETLIST)
    foreach instance $instances {
      lappend spefs $instance $::env(FLAT_PARTITION_SPEF)
    }
  }
  default {
    error "unknown view $view"
  }
}
foreach {kind paths} [list liberty $liberty netlist [dict values $netlists] spef [dict values $spefs]] {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
      error "missing $kind $path"
    }
  }
}

puts $report "## inputs"
puts $report "view $view"
puts $report "mode $mode"
puts $report "corner $corner"
foreach path $liberty {
  puts $report "liberty $path"
}
dict for {name path} $netlists {
  puts $report "netlist $name $path"
}
foreach {name path} $spefs {
  puts $report "spef $name $path"
}

# LINK
define_corners $corner
foreach path $liberty {
  read_liberty -corner $corner $path
}
foreach path [lreverse [dict values $netlists]] {
  read_verilog $path
}
link_design -no_black_boxes $::env(FLAT_TOP)

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    error "$instance is not an instance of $partition"
  }
  if {$view eq "top" && [$cell liberty_cell] eq "NULL"} {
    error "$instance is not linked to the Liberty view of $partition"
  }
  if {$view eq "flat" && [$cell is_leaf]} {
    error "$instance has no netlist of its own"
  }
}

# PARASITICS
# Read again after the constraints, since set_load reaches a net's reduced
# model only then (as in flat timing).
proc read_parasitics {} {
  read_spef -corner $::corner $::env(FLAT_TOP_SPEF)
  if {$::view eq "flat"} {
    foreach instance $::instances {
      read_spef -name $::corner -path $instance $::env(FLAT_PARTITION_SPEF)
    }
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# A property that no path sets reads as a huge number or INF.
proc figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e10} {
    return [format %.4f $value]
  } elseif {[string match -* $value]} {
    return -INF
  }
  return INF
}

puts $report "## design"
puts $report "worst setup [ns [sta::worst_slack_cmd max]]"
puts $report "worst hold [ns [sta::worst_slack_cmd min]]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "mean arrival $name [format %.4f [mean_clock_arrival $name]]"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count kind]} {
    puts $report "${kind}unannotated drivers $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  } elseif {$line ne ""} {
    error "unparsed line in report_parasitic_annotation: $line"
  }
}

# BOUNDARY PINS
# Each slack is the worst path found with -through the pin: a leaf pin of the
# Liberty cell in the top alone, a hierarchical pin in the flat session, which
# the timer matches on the wires that cross it. The vertex slack of the loads
# is written beside it but is no substitute, since the required times that
# the timer propagates back carry the reconvergence credit of each endpoint's
# own worst path, and a path from the top into a partition shares less of the
# clock tree than that.
proc worst_through {pin side} {
  set worst INF
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [ns [$end slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The least or greatest of a property over pins, INF where none has it
proc extreme {pick pins property} {
  set values {}
  foreach pin $pins {
    set value [figure [get_property $pin $property]]
    if {$value ni {INF -INF}} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return INF
  }
  return [tcl::mathfunc::$pick {*}$values]
}

puts $report "## pins"
set traced {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [$pin port_name]
    if {$port in $skipped} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "[get_full_name $pin] is of direction $direction"
    }

    # The leaf pins and ports of the net, by side of the partition pin
    set drivers {}
    set near {}
    set far {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] && ![$other is_top_level_port]} {
        continue
      }
      set inside [string match $instance/* [get_full_name $other]]
      if {[$other is_driver]} {
        lappend drivers $other $inside
      } elseif {[$other is_load]} {
        lappend [expr {$inside ? "near" : "far"}] $other
      }
    }
    $connected finish
    if {[dict size $drivers] != 1} {
      error "[get_full_name $pin] has [dict size $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[lindex $drivers 1] != ($direction eq "output")} {
      error "[get_full_name $pin] is an $direction driven from [get_full_name $driver]"
    }
    set loads [expr {$direction eq "input" ? $near : $far}]
    set annotated [expr {![dict exists $unannotated [string map {\\ {}} [get_full_name $driver]]]}]

    set setup [worst_through $pin max]
    set hold [worst_through $pin min]
    set late [figure [tcl::mathfunc::max [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]]
    set early [figure [tcl::mathfunc::min [get_property $driver arrival_min_rise] [get_property $driver arrival_min_fall]]]
    puts $report [join [list pin $instance $port $direction $annotated $setup $hold \
      [extreme min $loads slack_max] [extreme min $loads slack_min] $late $early [extreme max $loads slew_max]]]
    lappend traced [list $pin $direction $setup $hold]
  }
}

# WORST PATHS
# The full path of the few worst pins of each check and direction
set count $::env(BOUNDARY_TRACE)
foreach {side index} {max 2 min 3} {
  foreach direction {input output} {
    set timed [lsearch -all -inline -index 1 -exact $traced $direction]
    set timed [lsearch -all -inline -index $index -not -exact $timed INF]
    foreach entry [lrange [lsort -real -index $index $timed] 0 [expr {$count - 1}]] {
      report_checks -through [lindex $entry 0] -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 4 >> $out/paths.rpt
    }
  }
}
puts $report "## end"
close $report
