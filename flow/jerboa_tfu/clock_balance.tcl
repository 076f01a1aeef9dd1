# CLOCK ARRIVALS AND THE ROUTED BALANCE OF THE TOP
# The top's clock tree (flow/jerboa_tfu/clock_tree.tcl) and its ECO
# (flow/jerboa_tfu/eco.tcl) both read the tree through these procedures: the
# tree on the placement estimate of its wires, the ECO on the layout's
# extraction.
set clock_estimate 1

# The mid-point of the partition's min and max clock-tree paths (rise) in its
# slow view: the mean internal insertion that the top's registers are
# balanced to.
proc partition_insertion {} {
  set file [open [lindex $::macro_libs(slow) end]]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 62 "no ${kind}_clock_tree_path in the partition's slow view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Each partition instance's name and the buffer that drives its clock pin: {name inst ...}.
proc partition_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
      continue
    }
    set name [$inst getName]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 82 "$name/clk has no driver"
    }
    lappend found $name [$driver getInst]
  }
  return $found
}

# Slow-corner clock arrival of every sink of clock, on the placement estimate
# while the tree is built and on the layout's extraction in the ECO
# (clock_estimate 0): {iterm ns ...}.
proc sink_arrivals {clock} {
  if {$::clock_estimate} {
    estimate_parasitics -placement
  }
  set found {}
  dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$name ne $clock} {
      continue
    }
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend found [lindex [sta::sta_to_db_pin $pin] 0] [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# How much earlier than target one partition's registers are clocked on
# average: the arrival at its clock pin plus its mean insertion.
proc partition_missing {target pin_name} {
  if {$::clock_estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    utl::error FLW 63 "no slow clock arrival at $pin_name"
  }
  return [expr {$target - [sta::time_sta_ui [dict get $arrival clk slow]] - [partition_insertion]}]
}

# Slow-corner clock arrivals of the sinks of clock, by the pin in front of
# which their delay goes: the input of the
# buffer that drives their clock pin if it drives nothing but sinks, else
# their own clock pin (a tree buffer that also drives other buffers, or a
# leaf that also feeds a far-sink chain, would delay those too). Each sink
# keeps the pin that it was first given, so that the groups stay the same
# while buffers go in: {pin {ns ...} ...}. ::leaf_gates gives the clock gate
# above each pin ("" for none).
proc leaf_arrivals {clock} {
  set found {}
  foreach {iterm arrival} [sink_arrivals $clock] {
    set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::leaf_keys $sink]} {
      set key $sink
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [drives_only_sinks [$driver getInst]]} {
        set key [[$driver getInst] getName]/A
      }
      set gate [gate_above $iterm]
      dict set ::leaf_keys $sink $key
      dict set ::leaf_gates $key [expr {$gate eq "" ? "" : [$gate getName]}]
    }
    dict lappend found [dict get $::leaf_keys $sink] $arrival
  }
  return $found
}
set leaf_keys {}
set leaf_gates {}

# Whether an instance's output drives only pins of cells that are neither
# buffers, delay cells nor clock gates.
proc drives_only_sinks {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [is_clock_gate $load]} {
      return 0
    }
  }
  return 1
}

# Takes a single-input buffer out of its net: its loads go back to its input net.
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Whether an instance is a clock gate.
proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# The clock gate above a register's clock pin, or "" if only buffers lie between.
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ROUTED BALANCE
# The tree is balanced on an estimate of its wires, and routing moves its
# parts apart. Top 19's tree step left the four partitions' branches within
# 0.008 ns of its 3.993 ns target, and flat timing of the routed top read the
# partitions' register medians at 4.070 ns (north-east) to 4.277 ns
# (south-west), the dealer's link gates up to 4.797 ns and the register tree
# from 3.961 ns: 0.864 ns of skew against 0.7 at the slow corner. Each ECO
# round therefore measures the tree on the layout's extraction and moves to
# the register tree's mean each part that has a pin of its own: a partition's
# branch at the buffer in front of its clock pin, a clock gate at its clock
# pin. A part that is early gets buffers in front of that pin; a late one
# loses delay cells there, or has them made smaller. First, within each part,
# the sink groups that run more than routed_leaf_window early of the part's
# mean are raised to it by buffers, and those that run as much later lose the
# balance buffers in front of them: top 23's register tree had groups from
# 3.694 to 4.165 ns and one link gate's from 3.977 to 4.453 ns, the latest
# sink of both levels. Raising them to the part's latest group,
# as the tree step does, would have put 1,964 buffers into top 21's first
# ECO round, its register tree's groups reading 4.261 to 4.636 ns.
set routed_balance_tolerance 0.05     ;# ns, slow corner
set routed_leaf_window 0.2            ;# ns, slow corner
set routed_raise_cell sg13g2_buf_2
set routed_raise_step 0.1             ;# ns that one raise cell adds, slow corner
# A partition's branch is raised by buf_4, which drives the buf_16 at the
# clock pin: in a trial on top 21's first ECO round, a buf_2 there added about
# 0.13 ns, not 0.1, on the placement estimate. On the extraction of top 21e's
# second round, the buf_4 chains of its first round had added 0.519 ns for
# four, 0.448 ns for three and 0.575 ns for four.
set routed_branch_cell sg13g2_buf_4
set routed_branch_step 0.14           ;# ns, slow corner
set routed_delay_cells {sg13g2_dlygate4sd3_1 0.572 sg13g2_dlygate4sd2_1 0.281 sg13g2_dlygate4sd1_1 0.203}

# The delay cells and balance buffers in front of iterm that feed nothing
# else, nearest first. The tree's balance steps and this balance put buf_2
# in front of leaf buffers and gates; the tree's own buffers are larger.
proc delay_cells_in_front {iterm} {
  set found {}
  set pin $iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master] || $master eq $::routed_raise_cell} {
      lappend found $inst
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set pin [$inst findITerm A]
  }
  return $found
}

# The slow-corner delay of a single-input clock cell, from its input to its output, in ns.
proc clock_cell_delay {inst} {
  set times {}
  foreach mterm {A X} {
    set pin [get_pins [$inst getName]/$mterm]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clocks [dict keys $arrival]
    if {![llength $clocks] || ![dict exists $arrival [lindex $clocks 0] slow]} {
      return 0.0
    }
    lappend times [sta::time_sta_ui [dict get $arrival [lindex $clocks 0] slow]]
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# Takes up to late ns out of the delay cells in front of iterm, each step the
# removal or the smaller cell that comes nearest to what is left without
# taking out more than that and the tolerance. Returns the ns taken out, as
# the cells' measured delays give it, and the merge records of the removed
# cells (for the ECO's guides).
proc reduce_in_front {iterm late} {
  set cells [delay_cells_in_front $iterm]
  set taken 0.0
  set removed {}
  foreach inst $cells {
    dict set delay [$inst getName] [clock_cell_delay $inst]
  }
  for {set step 0} {$step < 4 && $late - $taken > $::routed_balance_tolerance} {incr step} {
    set best ""
    set best_left [expr {$late - $taken}]
    foreach inst $cells {
      set name [$inst getName]
      if {$name in $removed} {
        continue
      }
      set master [[$inst getMaster] getName]
      set measured [dict get $delay $name]
      set options [list remove $measured]
      if {[dict exists $::routed_delay_cells $master]} {
        set nominal [dict get $::routed_delay_cells $master]
        dict for {smaller value} $::routed_delay_cells {
          if {$value < $nominal} {
            lappend options $smaller [expr {$measured * (1.0 - $value / $nominal)}]
          }
        }
      }
      foreach {action gain} $options {
        set left [expr {$late - $taken - $gain}]
        if {$left >= -$::routed_balance_tolerance && abs($left) < abs($best_left)} {
          set best [list $inst $action $gain]
          set best_left $left
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst action gain
    set name [$inst getName]
    if {$action eq "remove"} {
      lappend removed $name
    } else {
      $inst swapMaster [[ord::get_db] findMaster $action]
      dict set delay $name [expr {[dict get $delay $name] - $gain}]
    }
    set taken [expr {$taken + $gain}]
  }
  return [list $taken $removed]
}

# Puts count cells of master in front of iterm, at its place.
proc raise_in_front {iterm count master prefix} {
  set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] -load_pins [list $load] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
  }
}

# Measures clk's tree on the current parasitics and plans the routed balance:
# {raise {pin {count master} ...} reduce {pin ns ...}} with each pin as inst/mterm, and
# logs the parts before and after as planned.
proc plan_routed_balance {} {
  set block [ord::get_db_block]
  set ::leaf_keys {}
  set ::leaf_gates {}
  set groups [leaf_arrivals clk]
  set raise {}
  set reduce {}
  # Sink groups within each part.
  set parts {}
  dict for {key values} $groups {
    dict lappend parts [dict get $::leaf_gates $key] $key
  }
  set sums {}
  dict for {part keys} $parts {
    set values {}
    foreach key $keys {
      lappend values {*}[dict get $groups $key]
    }
    set middle [mean_of $values]
    set sum 0.0
    set count 0
    foreach key $keys {
      set values [dict get $groups $key]
      set mean [mean_of $values]
      set raised 0
      if {$mean < $middle - $::routed_leaf_window} {
        set raised [expr {round(($middle - $::routed_balance_tolerance - $mean) / $::routed_raise_step)}]
        if {$raised > 0} {
          dict set raise $key [list $raised $::routed_raise_cell]
        }
      } elseif {$mean > $middle + $::routed_leaf_window} {
        # A late group loses balance buffers in front of its pin, where it has them.
        dict set reduce $key [expr {$mean - $middle - $::routed_balance_tolerance}]
      }
      set sum [expr {$sum + [tcl::mathop::+ {*}$values] + [llength $values] * $raised * $::routed_raise_step}]
      incr count [llength $values]
    }
    dict set sums $part [list $sum $count]
  }
  if {![dict exists $sums ""]} {
    utl::error FLW 128 "no register of clk without a clock gate above it"
  }
  lassign [dict get $sums ""] sum count
  set target [expr {$sum / $count}]
  set ::routed_target $target
  # Each clock gate to the target.
  set before {}
  dict for {part entry} $sums {
    lassign $entry sum count
    set mean [expr {$sum / $count}]
    if {$part eq ""} {
      continue
    }
    lappend before $mean
    set off [expr {$mean - $target}]
    if {$off > $::routed_balance_tolerance} {
      dict set reduce $part/CLK $off
    } elseif {$off < -$::routed_balance_tolerance} {
      dict set raise $part/CLK [list [expr {round(-$off / $::routed_raise_step)}] $::routed_raise_cell]
    }
  }
  # Each partition's branch to the target, at the buffer in front of its clock pin.
  foreach {name buffer} [partition_clock_buffers] {
    set missing [partition_missing $target $name/clk]
    utl::info FLW 130 [format "%s: registers %.3f ns on average against %.3f" $name [expr {$target - $missing}] $target]
    set key [$buffer getName]/A
    if {$missing > $::routed_balance_tolerance} {
      dict set raise $key [list [expr {round($missing / $::routed_branch_step)}] $::routed_branch_cell]
    } elseif {$missing < -$::routed_balance_tolerance} {
      dict set reduce $key [expr {-$missing}]
    }
  }
  # Each staging macro's clock pin, at the buffer that the tree step hung it
  # on beside a leaf of the register tree (flow/jerboa_tfu/clock_tree.tcl).
  # The sinks above leave these pins out, and in top 21e they came 0.25 to
  # 0.52 ns before the register tree's mean, the four earliest of the 31,145
  # clock sinks of both levels (flat timing, slow corner): without them its
  # skew was 0.442 ns, with them 0.805. They are raised in the first round
  # only: top 23's second round raised them by 0.3 to 0.4 ns, its hold repair
  # timed the new buffers without extracted wires, and sign-off then found
  # hold misses at the macros' data pins (-0.142 ns at the fast corner, 51
  # endpoints); a first round's raise is timed on the second round's
  # extraction.
  set first_round [expr {![info exists ::stage] || $::stage eq "5_3_eco"}]
  foreach inst [$block getInsts] {
    if {!$first_round} {
      break
    }
    if {![string match staging_clk_*buf [$inst getName]]} {
      continue
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      if {![dict exists $arrival clk slow]} {
        utl::error FLW 136 "no slow clock arrival at $name"
      }
      set missing [expr {$target - [sta::time_sta_ui [dict get $arrival clk slow]]}]
      utl::info FLW 137 [format "%s: %.3f ns against %.3f" $name [expr {$target - $missing}] $target]
      if {$missing > $::routed_balance_tolerance} {
        dict set raise [$inst getName]/A [list [expr {round($missing / $::routed_branch_step)}] $::routed_branch_cell]
      }
    }
  }
  # A register whose clock pin sees a slew over the tree's limit gets a buffer
  # of its own at the pin: top 21e's u_dealer.summary[116] read 0.432 ns at the
  # slow corner (359.03 ps at the typical corner against sign-off's 150), at
  # the end of a long wire from its leaf buffer, and two more pins were over.
  foreach {iterm arrival} [sink_arrivals clk] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $::clock_max_slew} {
      utl::info FLW 138 [format "%s: clock slew %.3f ns against %.3f" $name $slew $::clock_max_slew]
      if {![dict exists $raise $name]} {
        dict set raise $name [list 1 $::routed_branch_cell]
      }
    }
  }
  utl::info FLW 131 [format "clk on the extraction: %d sink groups under %d gates and the register tree, register tree %.3f ns on average as raised; gate means %.3f to %.3f ns" \
    [dict size $groups] [expr {[dict size $parts] - 1}] $target [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
  return [list raise $raise reduce $reduce]
}

proc routed_pin {key} {
  set split [string last / $key]
  set inst [[ord::get_db_block] findInst [string range $key 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 132 "no instance for clock pin $key"
  }
  return [$inst findITerm [string range $key [expr {$split + 1}] end]]
}

# Takes out or makes smaller the delay cells of the plan's late parts, outside
# the incremental global route: a removed cell's merged net gets the guides of
# the nets it was made of (merge_records in flow/eco.tcl).
proc apply_routed_reductions {plan} {
  set removed {}
  set taken 0.0
  dict for {key late} [dict get $plan reduce] {
    lassign [reduce_in_front [routed_pin $key] $late] gain names
    lappend removed {*}$names
    set taken [expr {$taken + $gain}]
  }
  set records [merge_records $removed]
  set block [ord::get_db_block]
  foreach name $removed {
    take_out_buffer [$block findInst $name]
  }
  restore_merged_routes $records
  utl::info FLW 133 [format "clk: %d late parts, %d delay cells taken out, %.3f ns taken out in all" \
    [dict size [dict get $plan reduce]] [llength $removed] $taken]
}

# Puts the plan's raise cells in, inside the incremental global route.
proc apply_routed_raises {plan prefix} {
  set cells 0
  set index 0
  dict for {key entry} [dict get $plan raise] {
    lassign $entry count master
    raise_in_front [routed_pin $key] $count $master ${prefix}_$index
    incr cells $count
    incr index
  }
  utl::info FLW 134 "clk: $cells buffers in front of [dict size [dict get $plan raise]] early sink groups, gates and branches"
}
