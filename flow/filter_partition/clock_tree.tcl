# CLOCK TREE OF THE PARTITION
# The clock pin sits at the inner end of the spine edge, under the bank
# column, so the farthest register is about 2.85 mm away. The tree builder
# puts the 97 clock gates and the bank clock pins on its macro tree and the
# ungated registers on an H-tree of their own, builds a tree under each gate,
# and balances the two with delay buffers above the register tree. In
# partition 7 the macro tree clustered the gates over 1,400 um, so that the
# gated registers were reached through long unbalanced wires, and the stall
# path from fetch_select into u_address.step_v was launched 0.67 ns after its
# capture. Clustering the gates within 300 um, with buffers every 350 um
# (setup.tcl), brought the estimate from 2.4 to 2.9 ns down to 2.0 to 2.4 ns.
set cts_extra_args {-macro_clustering_size 8 -macro_clustering_max_diameter 300}

# With buffers 350 um apart, the H-tree levels under some gates are shorter
# than a buffer step and get none, so the root buffer of nine gated trees
# drove 16 or 32 buffers. The library's fanout limit of 8 holds for clock
# nets too. Such a root is cloned beside itself, each copy driving at most 8
# of the buffers nearest to one another.
set clock_fanout 8

# A few registers hang on a leaf 200 to 450 um away from its buffer. In
# partition 7 the routed wire to u_blend.diagonal gave 168.9 ps of clock slew
# against 150 at the typical corner, and at 250 um one bank address register
# still read 157 ps on the global routes. Such registers are moved to a buffer
# of their own beside them. Clock gates and banks are left where they are, since
# the slew limit holds at register clock pins and a buffer in front of a gate
# delays its whole subtree.
set leaf_reach 200.0
set leaf_buffer sg13g2_buf_8

proc after_clock_tree {} {
  buffer_clock_pin
  split_wide_clock_nets
  move_far_sinks
  detailed_placement {*}$::legalize_args
  set_propagated_clock [all_clocks]
  balance_register_tree
  balance_gates
  balance_leaves
  report_clock_groups
}

# TRUNK
# The tree builder leaves the clock pin driving the wire to both of its roots,
# 1,400 um away at the middle of the partition. Behind the constraints'
# buf_4 that wire took 0.83 ns. A buffer beside the pin drives it instead, so
# the partition's insertion no longer rests on the strength of the driver
# outside.
set pin_buffer sg13g2_buf_16

proc buffer_clock_pin {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + round(5.0 * [$block getDbUnitsPerMicron])}]
  set loads [$net getITerms]
  set output [new_clock_buffer [[ord::get_db] findMaster $::pin_buffer] clock_pin_buffer $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Nets driven by the tree builder's buffers and by clock gates.
proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_tree_cell $inst] || [is_clock_gate $inst]} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells of the tree: the builder's buffers and dummy loads, and those added here.
proc is_tree_cell {inst} {
  foreach pattern {clkbuf_* delaybuf_* clkload* clock_pin_buffer clock_split_* clock_leaf_* clock_*balance_*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Register clock pins are of type CLOCK, which isInputSignal leaves out.
proc is_load {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT"}]
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Splits items {iterm x y} into groups of at most size, halving along the
# longer side each time.
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc new_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# WIDE NETS
proc split_wide_clock_nets {} {
  set count 0
  foreach net [clock_tree_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[is_load $iterm]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::clock_fanout} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[is_clock_gate $driver]} {
      set master [[ord::get_db] findMaster $::leaf_buffer]
    } else {
      set master [$driver getMaster]
    }
    lassign [$driver getLocation] x y
    set items {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      lappend items [list $iterm $lx $ly]
    }
    set groups [split_by_place $items $::clock_fanout]

    # A buffer's copies hang on its own input. Behind a clock gate they would
    # load the gate, whose drive is weak, so there each group gets a buffer of
    # its own beside the driver instead.
    set input $net
    if {[is_tree_cell $driver]} {
      set above [[[$driver findITerm A] getNet] getFirstOutput]
      if {$above ne "NULL" && ![is_clock_gate [$above getInst]]} {
        set input [[$driver findITerm A] getNet]
        set groups [lrange $groups 1 end]
      }
    }
    foreach group $groups {
      set output [new_clock_buffer $master clock_split_$count $input $x $y]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr count
    }
  }
  utl::info FLW 120 "$count clock buffers added to nets of more than $::clock_fanout pins"
}

# FAR SINKS
proc move_far_sinks {} {
  set block [ord::get_db_block]
  set reach [expr {round($::leaf_reach * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::leaf_buffer]
  set moved 0
  set added 0
  foreach net [clock_tree_nets] {
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach} {
        continue
      }
      # Sinks close to one another share a buffer.
      set target ""
      foreach {output bx by} $buffers {
        if {abs($x - $bx) + abs($y - $by) <= $reach / 2} {
          set target $output
          break
        }
      }
      if {$target eq ""} {
        set target [new_clock_buffer $master clock_leaf_$added $net $x $y]
        lappend buffers $target $x $y
        incr added
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  utl::info FLW 122 [format "%d clock sinks beyond %.0f um of their driver moved to %d leaf buffers" $moved $::leaf_reach $added]
}

# BALANCE
# The tree builder balances the register tree against the gated trees at its
# own estimate, and partition 9's first tree left the gated registers 0.13 ns
# later than the ungated ones on average. Whole buffers, not delay cells, are
# put in front of the register tree's root and of each early gate, so that the
# added delay follows the tree's own cells from corner to corner.
set balance_buffer sg13g2_buf_16
set balance_step 0.11                 ;# ns of one buffer at the slow corner
set balance_threshold 0.04            ;# ns early, slow corner, before a buffer is added

proc buffer_in_front {iterm name {cell ""}} {
  if {$cell eq ""} {
    set cell $::balance_buffer
  }
  set master [[ord::get_db] findMaster $cell]
  lassign [$iterm getAvgXY] found x y
  set output [new_clock_buffer $master $name [$iterm getNet] $x $y]
  $iterm disconnect
  $iterm connect $output
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Slow-corner arrival of the registers, listed by the gate above them ("" for none).
proc arrivals_by_gate {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set time [arrival_at $pin slow]
    if {$time eq ""} {
      continue
    }
    set gate [clock_gate_above $iterm]
    dict lappend found [expr {$gate eq "" ? "" : [$gate getName]}] $time
  }
  return $found
}

proc gated_mean {found} {
  set values {}
  dict for {gate times} $found {
    if {$gate ne ""} {
      lappend values {*}$times
    }
  }
  return [mean_of $values]
}

# Buffers in front of the register tree's root until the ungated registers
# meet the gated ones on average.
proc balance_register_tree {} {
  set root ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    utl::error FLW 123 "no root buffer of the register tree"
  }
  set found [arrivals_by_gate]
  set target [gated_mean $found]
  set count 0
  while {$count < 8} {
    set missing [expr {$target - [mean_of [dict get $found ""]]}]
    if {$missing < $::balance_step / 2} {
      break
    }
    buffer_in_front [$root findITerm A] clock_balance_$count
    incr count
    set found [arrivals_by_gate]
  }
  utl::info FLW 124 [format "%d buffers above the register tree: ungated registers %.3f ns, gated %.3f ns on average" \
    $count [mean_of [dict get $found ""]] [gated_mean $found]]
}

# Buffers in front of each gate whose registers arrive early of the mean of
# every register, one a gate in each round.
proc balance_gates {} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set found [arrivals_by_gate]
    set target [mean_of [concat {*}[dict values $found]]]
    set placed 0
    dict for {gate times} $found {
      if {$gate eq "" || $target - [mean_of $times] < $::balance_threshold} {
        continue
      }
      buffer_in_front [[$block findInst $gate] findITerm CLK] clock_gate_balance_$added
      incr added
      incr placed
    }
    if {!$placed} {
      break
    }
  }
  set found [arrivals_by_gate]
  set means {}
  dict for {gate times} $found {
    if {$gate ne ""} {
      lappend means [mean_of $times]
    }
  }
  utl::info FLW 125 [format "%d buffers in front of clock gates: gate means %.3f to %.3f ns, every register %.3f ns on average" \
    $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_of [concat {*}[dict values $found]]]]
}

# Buffers in front of the registers of each net that arrive early of the mean
# of every register. Where the net clocks registers only, beside the tree
# builder's dummy loads, the buffer goes in front of its driver. Where it also
# drives buffers of the tree, as the H-tree's lower levels do, the early
# registers are moved to a buffer of their own on that net.
proc balance_leaves {} {
  set master [[ord::get_db] findMaster $::leaf_buffer]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaves {}
    set all {}
    foreach net [clock_tree_nets] {
      set registers {}
      set times {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![is_load $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
          continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
          incr others
          continue
        }
        set time [arrival_at [sta::find_pin [$inst getName]/CLK] slow]
        if {$time ne ""} {
          lappend registers $iterm
          lappend times $time
        }
      }
      if {[llength $times]} {
        lappend leaves [list $net $registers $others [mean_of $times]]
        lappend all {*}$times
      }
    }
    set target [mean_of $all]
    utl::info FLW 127 [format "round %d: %d nets with registers, registers %.3f ns on average, earliest net %.3f ns" $round \
      [llength $leaves] $target [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 3}]]]
    set placed 0
    foreach leaf $leaves {
      lassign $leaf net registers others mean
      if {$target - $mean < $::balance_threshold} {
        continue
      }
      if {$others == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[is_clock_gate $driver] ? "CLK" : "A"}]
        buffer_in_front [$driver findITerm $input] clock_leaf_balance_$added $::leaf_buffer
      } else {
        set xs {}
        set ys {}
        foreach iterm $registers {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
        set output [new_clock_buffer $master clock_leaf_balance_$added $net [mean_of $xs] [mean_of $ys]]
        foreach iterm $registers {
          $iterm disconnect
          $iterm connect $output
        }
      }
      incr added
      incr placed
    }
    if {!$placed} {
      break
    }
  }
  utl::info FLW 126 "$added buffers in front of early registers"
}

# INSERTION BY SINK GROUP
proc clock_gate_above {iterm} {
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

# Rising clock arrival at a pin in ns, midway between early and late.
proc arrival_at {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc group_line {name values} {
  if {![llength $values]} {
    return [format "  %-18s none" $name]
  }
  set sorted [lsort -real $values]
  return [format "  %-18s %5d  min %.3f  mean %.3f  max %.3f  spread %.3f" $name [llength $values] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Clock arrival of the ungated registers, the gated registers, the clock
# gates and the bank clock pins, and the spread of the gates' means, at each
# corner loaded.
proc report_clock_groups {{corners {slow fast}}} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  foreach corner $corners {
    set groups [dict create registers {} gated {} gates {} banks {}]
    set by_gate [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set time [arrival_at $pin $corner]
      if {$time eq ""} {
        continue
      }
      set gate [clock_gate_above $iterm]
      if {$gate eq ""} {
        dict lappend groups registers $time
      } else {
        dict lappend groups gated $time
        dict lappend by_gate [$gate getName] $time
      }
    }
    foreach inst [$block getInsts] {
      if {[is_clock_gate $inst]} {
        set pins CLK
        set group gates
      } elseif {[[$inst getMaster] isBlock]} {
        set pins {A_CLK B_CLK}
        set group banks
      } else {
        continue
      }
      foreach pin $pins {
        set time [arrival_at [sta::find_pin [$inst getName]/$pin] $corner]
        if {$time ne ""} {
          dict lappend groups $group $time
        }
      }
    }
    set means {}
    dict for {gate values} $by_gate {
      lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set sinks [concat [dict get $groups registers] [dict get $groups gated] [dict get $groups banks]]
    utl::report "Clock arrival at the $corner corner, ns"
    foreach group {registers gated gates banks} {
      utl::report [group_line $group [dict get $groups $group]]
    }
    utl::report [group_line "gate means" $means]
    utl::report [group_line "every sink" $sinks]
  }
}
