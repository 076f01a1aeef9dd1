proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$sdc has [llength $misses] constraint(s) that match nothing"
  }
}

proc check_unconstrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set log [utl::teeStringEnd]
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $log -> verb count]} {
    utl::error FLW 2 "$count unconstrained endpoint(s)"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 3 "$name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      utl::warn FLW 4 "$name lies outside the core"
      incr faults
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
      utl::warn FLW 5 "$name is off the manufacturing grid"
      incr faults
    }
    foreach {other ollx olly ourx oury} $boxes {
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        utl::warn FLW 6 "$name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {$faults} {
    utl::error FLW 7 "$faults illegal macro placement(s)"
  }
}

proc check_supply {{mode ""}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 9 "$open unconnected supply pin(s)"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}[expr {$mode eq "-floorplanning" ? "-floorplanning" : ""}]
  }
}

# From the clock tree on, scan enable is released from the functional case analysis, so the shift
# paths get hold repair in the same pass as the functional ones. Test mode stays low: released, it
# lets the reset input reach every reset pin through the test bypass as if it were data, a path that
# no sign-off mode times and that repair cannot mend.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::data_max_slew]} {
    set_max_transition $::data_max_slew [current_design]
  }
}

# Chains of at least min_length single-fanout rebuffer cells, each from its
# first buffer.
proc buffer_chains {min_length} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} {
      continue
    }
    dict set chained [$inst getName] 1
  }
  set chains {}
  foreach name [dict keys $chained] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set driver [driver_of $input]
    if {$driver ne "NULL" && [dict exists $chained [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $name]
    while 1 {
      set load {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load [[$iterm getInst] getName]
        }
      }
      if {$load eq "" || ![dict exists $chained $load]} {
        break
      }
      lappend chain $load
      set inst [$block findInst $load]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# repair_timing can string dozens of single-fanout buffers on a side path and
# then fail on it. Chains of at least min_length such buffers are removed, so
# that the next repair starts from the plain net.
proc remove_buffer_chains {min_length} {
  set chains [buffer_chains $min_length]
  set names [concat {*}$chains]
  utl::info FLW 30 "[llength $names] buffers in [llength $chains] chains of $min_length or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
