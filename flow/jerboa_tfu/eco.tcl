# Top 12's worst setup path after routing ran through two hold delay cells
# that the repair after global routing had put on the status counters' write
# term (1.94 ns of its -1.824 ns miss), so the surplus ones go first. Inside
# the incremental global route, remove_buffers stopped on the top with
# GRT-0703 (no route segment reaches a pin of the merged net), even with the
# net's wires and guides dropped first, so the incremental route is closed
# around the removal and the merged nets start with no route.
#
# The clock tree is measured on the extraction first, and balanced again on
# it (flow/jerboa_tfu/clock_balance.tcl): the late parts lose delay cells
# outside the incremental global route, as the surplus data delay cells do,
# and the early ones get buffers inside it, as the repairs insert theirs.
source flow/jerboa_tfu/clock_balance.tcl

# NEW NETS
# The repairs time every net that they make or change on what the
# parasitics source gives it. With the extraction read alone there is no
# source, and each new net was timed as pin load only (EST-0027, "no
# estimated parasitics. Using wire load models"): top 23's second round put
# wire32232, a buf_1, on a net that came out of the reroute at 0.256 pF
# (1.006 ns, 1.33 ns slew), the worst setup path at -0.787 ns. The placement
# estimate is therefore made first and the extraction read over it, so that
# every untouched net keeps its extracted wire and each net that a repair
# makes or changes is estimated from its pins' places. On top 23's second
# round input the worst slack before the repairs reads the same both ways
# (-2.021 ns), and the same design repair then ends at -1.055 ns against
# -1.345 ns, with a TNS of -6.086 ns against -4.668 ns: the wires of its
# new nets are no longer left out.
estimate_parasitics -placement
read_corner_spefs $build/${stage}_before.spef

# The second round's reroute is the last one, and in top 23h it took up to
# 0.055 ns of hold from the staging macros' data pins (+0.050 ns after its
# hold repair, -0.005 ns routed). A second round that repaired hold to 0.1 ns
# instead found about 1,280 endpoints under the margin and routed 2,881 to
# 3,147 nets again (top 23h's: 522), and its setup came out worse (top 23s:
# -0.822 ns against -0.606 ns), so both rounds keep 0.05 ns (runs/top24.rst).

set clock_estimate 0
set clock_plan [plan_routed_balance]
global_route -end_incremental -allow_congestion
remove_surplus_delay_cells $eco_hold_margin 1
remove_short_chains 3
apply_routed_reductions $clock_plan
# The reductions take cells out and swap masters in the database directly,
# and with a parasitics source those edits are left pending: the first
# insert_buffer of the raises then stopped with EST-0104 (inconsistent
# parasitics state) in a third round on top 23h's layout, after 6 removals
# and a set of smaller cells. The estimate is made again and the extraction
# read over it, which clears them (the same session then ran on); the nets
# that the reductions merged keep the part of their wire that the extraction
# holds (runs/top24.rst).
estimate_parasitics -placement
read_corner_spefs $build/${stage}_before.spef
global_route -start_incremental
apply_routed_raises $clock_plan routed_clk_$stage

# REPAIR ON THE EXTRACTION
# The staging pin buffers are dont_touch, so the repair buffers ahead of them
# and leaves them where they stand.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# SLOW DRIVERS
# The design repair leaves some drivers over the flow's slew limit on the
# extraction: it plans its buffers on its own estimate of the wire, which
# reads these nets lighter than extracted. On top 23h's routed layout the
# worst path (-0.606 ns) ran through _180744_, a nand4_1 (the library's only
# nand4) that drove 0.065 pF at 1.19 ns of slew (1.0 ns) after both rounds'
# design repairs, and the setup repair sizes only. Each such driver on a
# failing setup path whose cell has no larger size gets a buf_4 at its own
# place in front of its loads; in a probe on that layout the path went from
# -0.606 ns to +0.322 ns (runs/top24.rst). A driver whose buffer cannot be
# put in is named in a warning and left as it is.
proc buffer_slow_drivers {limit master prefix} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      lappend names [get_full_name $pin]
    }
  }
  set drivers {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    # A cell with a larger size of its own is left to the repair.
    set master_name [[$inst getMaster] getName]
    regexp {^(.*)_(\d+)$} $master_name -> base size
    set larger 0
    foreach cell [get_lib_cells */${base}_*] {
      regexp {_(\d+)$} [get_name $cell] -> other
      if {$other > $size} {
        set larger 1
      }
    }
    if {$larger} {
      continue
    }
    lappend drivers $name $slew
  }
  set index 0
  foreach {name slew} $drivers {
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[catch {insert_buffer -buffer_cell $master -net [$net getName] -load_pins $loads \
                  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                  -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net} message]} {
      utl::warn FLW 140 "$name: no buffer put in ($message)"
      continue
    }
    utl::info FLW 139 "$name: [format %.3f $slew] ns of slew, a buffer at its driver"
    incr index
  }
  return $index
}
buffer_slow_drivers $data_max_slew sg13g2_buf_4 slow_driver_$stage

# EARLY ENDPOINTS
# A register at the end of a failing setup path whose clock pin comes before
# a ceiling gets buffers of its own in front of that pin, as many as the miss
# needs, up to endpoint_raise_ceiling above the register tree's mean,
# and only where the paths that it launches and hold at its inputs have the
# time to spare. The ceiling keeps the raised register within sign-off's
# 0.5 ns of the mean for registers on port paths (with macros) and below the
# latest sinks of both levels (4.331 ns flat in top 23h against a register
# tree of 3.827 ns), so skew across both levels does not grow. The balance
# above brings early groups only up to the mean; top 23h's second worst path
# ended at slot_conflict, clocked at the mean (3.875 ns on the extraction,
# without derate), and a probe on that layout gave it one buffer, which took
# the path from -0.470 to -0.382 ns (runs/top25.rst). A buf_2 adds about
# 0.1 ns at the slow corner and 0.05 ns at the fast one, where hold is read.
proc raise_early_endpoints {ceiling master step fast_step margin hold_margin prefix} {
  set block [ord::get_db_block]
  # The path ends go stale once the timer updates, so their names come first.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  set plan {}
  foreach {end_name slack} $ends {
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} {
      continue
    }
    set end_iterm [lindex [sta::sta_to_db_pin $end_pin] 0]
    if {$end_iterm eq "" || $end_iterm eq "NULL"} {
      continue
    }
    set inst [$end_iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [dict exists $plan [$inst getName]]} {
      continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock_name [get_full_name $clock_pin]
    set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $arrival clk slow]} {
      continue
    }
    set early [expr {$ceiling - [sta::time_sta_ui [dict get $arrival clk slow]]}]
    set wanted [expr {min($early, -$slack + $margin)}]
    set count [expr {int(floor($wanted / $step))}]
    if {$count < 1} {
      continue
    }
    # What the register launches, and hold at its inputs (fast corner).
    set launch 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value ne ""} {
          set launch [expr {min($launch, $value)}]
        }
      } elseif {$direction eq "input" && [get_full_name $pin] ne $clock_name} {
        set value [get_property $pin slack_min]
        if {$value ne "INF" && $value ne ""} {
          set hold [expr {min($hold, $value)}]
        }
      }
    }
    set count [expr {min($count, int(floor(($launch - $margin) / $step)), int(floor(($hold - $hold_margin) / $fast_step)))}]
    if {$count < 1} {
      utl::info FLW 141 [format "%s: %.3f ns below the ceiling, slack %.3f, not raised (launch %.3f, hold %.3f ns)" $clock_name $early $slack $launch $hold]
      continue
    }
    dict set plan [$inst getName] $count
    utl::info FLW 142 [format "%s: %.3f ns below the ceiling, slack %.3f, %d buffers (launch %.3f, hold %.3f ns)" $clock_name $early $slack $count $launch $hold]
  }
  set cells 0
  set index 0
  dict for {name count} $plan {
    raise_in_front [[$block findInst $name] findITerm CLK] $count $master ${prefix}_$index
    incr cells $count
    incr index
  }
  utl::info FLW 143 "clk: $cells buffers in front of $index early registers at failing endpoints"
  return $cells
}
# The registers are raised in the first round only, as the staging macros'
# clock pins are (flow/jerboa_tfu/clock_balance.tcl), so that the second
# round's hold repair times the new buffers on its extraction: top 23k's
# second round raised u_staging.head_column[5] by three buffers on 0.279 ns
# of hold at its inputs, and sign-off then found -0.208 ns at its scan data
# pin at the fast corner, after the last reroute (runs/top25.rst).
# The ceiling is the balance's window, so that the second round's balance
# takes back only what the route adds beyond it: in top 23k a register
# raised in the second round to 0.3 ns above the mean on the estimate came
# out the latest of 31,149 sinks in flat timing (4.526 ns), and skew across
# both levels failed at 0.899 ns against 0.7.
set endpoint_raise_ceiling $routed_leaf_window   ;# ns above the register tree's mean, slow corner
if {$stage eq "5_3_eco"} {
  raise_early_endpoints [expr {$::routed_target + $endpoint_raise_ceiling}] $routed_raise_cell $routed_raise_step 0.05 \
    0.05 $eco_hold_margin early_clk_$stage
}

repair_timing -setup {*}$legal_repair_args -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 30 -skip_pin_swap \
  {*}$eco_repair_args
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# The top's ECO routes only the nets it touched. Every round had routed each
# port and macro net again, and top 15's port nets grew with each round
# (scan_in[10] from 82 to 242 units of stored wire, req_ready from 77 to
# 328). Its first round run again with the touched nets alone (1,957 nets
# against 4,622) read the kept wires without DRT-1010, ended with the same
# 132 router violations after its antenna rounds, and started the second
# round at -2.233 ns against -2.181 (runs/top16.rst).
set eco_reroute_pinned 0

# A touched net whose new guides are more than twice as long as its old ones
# keeps the old ones where they still cover its pins (flow/eco.tcl). Top 16's
# first round without it started the second round at -2.470 ns (TNS -378.3
# ns), with net26735 rerouted round the spine at 0.855 pF; the same round
# with it kept the old guides of 11 of the 162 nets whose guides had more
# than doubled, net26735 among them, and the second round started at -1.393
# ns (TNS -30.7 ns) (runs/top16.rst).
set eco_guide_growth 2.0

# A port net keeps its old guides whenever they cover its pins. The port nets
# cross the partitions on TopMetal1 between the supply straps, one free track
# in a gcell column. In top 16's first round a hold buffer on fill_data[122]
# made it a touched net, the incremental global route sent it across the
# north-east partition in steps, and the router left it shorted to the
# straps on TopMetal1 and to the partition on Metal5 (sign-off's routing
# check). Marking the port nets dont_touch during the repairs changed
# nothing, since the hold repair does not read the mark (the same 323 hold
# buffers and 1,838 touched nets in a rerun of that round).
set eco_keep_port_guides 1

# The old guides reach only pins within eco_guide_reach of them, and the hold
# repair places its cell on a port net where it likes: in top 21's first
# round hold33478 went onto fill_data[85] 144 um from the buffer that had
# ended the net, the net lost its old guides, and its new route over the
# north-west partition was left shorted to the TopMetal1 straps (fill_data[85]
# and [90], 16 router shorts after the second round). Each hold cell that a
# port net now feeds, and any hold cell behind it, therefore goes onto the old
# cell that the chain ends in, so that the port net ends where it ended; the
# legalization then moves it to the nearest free site. Buffers that the
# design repair put on a port net stay where it put them, along the net.
# Whether a new cell comes from the hold repair, which names its cells hold*.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc move_port_net_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $::masters [$inst getName]] || ![is_hold_cell $inst]} {
        continue
      }
      # Down the new cells to the first old one.
      set chain [list $inst]
      set place ""
      for {set depth 0} {$depth < 8 && $place eq ""} {incr depth} {
        set output [[lindex $chain end] getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          break
        }
        set next ""
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[dict exists $::masters [$load_inst getName]]} {
            set place [$load_inst getLocation]
            break
          }
          set next $load_inst
        }
        if {$next eq ""} {
          break
        }
        lappend chain $next
      }
      if {$place eq ""} {
        continue
      }
      foreach cell $chain {
        if {![is_hold_cell $cell]} {
          continue
        }
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
  utl::info FLW 135 "$moved hold cells behind port nets moved onto the old cells that their chains end in"
}
move_port_net_cells
