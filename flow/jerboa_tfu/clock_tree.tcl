# CLOCK TREE OF THE TOP
# The partitions clock their registers 2.2 to 2.9 ns after their clock pin
# (the min and max clock-tree paths of their slow view). Left to itself, the
# tree builder balances the top's registers to that with delay low in the
# tree, below the clock gates, so that each gate's enable is checked against
# a clock far earlier than the registers that drive it. Here the partitions'
# clock pins come off before the tree is built and are fed from the clock port
# by a branch of their own, one buffer beside each pin and repeaters on the
# way. The tree builder then clocks only the top's registers and gates, and
# the delay that balances them to the partitions' registers is put once above
# its root, ahead of every clock gate.
#
# The clock gates get a tree of their own. Under the builder's tree each
# gated register came a gate and a subtree after the ungated ones (top 8:
# 0.6 ns on average, up to 1.1 ns), since the builder balances neither
# against the other. Their clock pins now hang on a tree taken from the clock
# ahead of the delay above the register tree, and each gate is delayed in
# front of its clock pin until its registers' mean arrival meets the same
# target as the register tree. axi_clk's registers and gates are balanced to
# the same target: left at their builder's 0.5 to 2 ns, they were 1.7 ns
# ahead of clk's, and the hold repair on the paths between the two domains
# put up to four delay cells on paths that then missed setup by 1.4 ns
# (top 9's first global route).
#
# The staging macros are clocked with the top's registers, not with the
# partitions: their clock pins come off before the tree is built, and each
# hangs afterwards on a buffer of its own beside a leaf buffer of the register
# tree that no clock gate lies above.

source flow/jerboa_tfu/clock_balance.tcl

set cts_extra_args {-no_insertion_delay -obstruction_aware}
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set staging_clock_buffer sg13g2_buf_8
set partition_clock_buffer sg13g2_buf_16
set clock_net_wire 1000
set clock_sink_reach 400
set gate_tree_buffer sg13g2_buf_8
set gate_tree_fanout 8
set gate_balance_rounds 4
set gate_balance_tolerance 0.04       ;# ns, slow corner
set leaf_balance_cell sg13g2_buf_2
set leaf_balance_rounds 6
set leaf_balance_tolerance 0.05       ;# ns, slow corner
# The most the target may rise above the partitions' mean insertion, in ns
# at the slow corner, which keeps the latest sink under 5.1 ns. With the
# sinks under each gate raised to the gate's latest, the latest gate group
# comes later than before (top 19's first tree step: dealer link registers up
# to 4.43 ns), and a target under it would leave that group late.
set clock_target_raise 1.7

proc before_clock_tree {} {
  set ::staging_clock_pins [hold_back_clock_pins $::staging_master A_CLK]
  set ::partition_clock_pins [hold_back_clock_pins $::partition_master clk]
  utl::info FLW 61 "[expr {[llength $::staging_clock_pins] / 2}] staging and [expr {[llength $::partition_clock_pins] / 2}] partition clock pins held back from the tree"
  # The tree builder clones a clock gate whose sinks lie far apart and puts the
  # clones outside the gate's wrapper (top 12: four gates of the dealer and the
  # reorder buffer), which leaves them out of the port map. It leaves fixed
  # gates alone, so the gates stay fixed while it runs; the gate trees of
  # after_clock_tree reach their far sinks instead.
  # A gate stays where the placer put it, beside its enable logic, which can
  # be far from its registers: in top 13 the dealer's gated registers were
  # clocked up to 0.86 ns after the target, their gates driving a wire of up
  # to 900 um to their tree's root. Each gate first moves to the centre of its
  # registers' box, where the tree builder roots their tree.
  set ::fixed_clock_gates {}
  set moved 0
  set distance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lassign [$inst getLocation] old_x old_y
      set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
      $inst setLocation $x $y
      incr moved
    }
    lappend ::fixed_clock_gates $inst
  }
  detailed_placement {*}$::legalize_args
  foreach inst $::fixed_clock_gates {
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 96 [format "%d clock gates moved to their registers' centre (%.0f um on average) and fixed while the tree is built" \
    $moved [expr {$moved ? $distance / $moved / 1000.0 : 0.0}]]
}

# Disconnects the clock pin of every instance of master; returns {iterm net ...}.
proc hold_back_clock_pins {master pin} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 73 "[$inst getName]/$pin is not connected"
    }
    lappend held $iterm $net
    $iterm disconnect
  }
  return $held
}

# Mean slow-corner clock arrival at the partitions' clock pins, in ns.
proc partition_pin_arrival {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk slow]} {
      utl::error FLW 63 "no slow clock arrival at [$inst getName]/clk"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival clk slow]]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 64 "no $::partition_master instance"
  }
  return [expr {$sum / $count}]
}

# Slow-corner clock arrival of each register of clock, in ns, listed by the
# clock gate above it ("" for none): {gate-name {ns ...} ...}.
proc arrivals_by_gate {clock} {
  set found {}
  foreach {iterm arrival} [sink_arrivals $clock] {
    set gate [gate_above $iterm]
    if {$gate ne ""} {
      set gate [$gate getName]
    }
    dict lappend found $gate $arrival
  }
  return $found
}

# How much earlier than target the registers with no clock gate above them
# are clocked on average, in ns at the slow corner.
proc clock_balance {target clock} {
  set found [arrivals_by_gate $clock]
  if {![dict exists $found ""]} {
    utl::error FLW 78 "no register of $clock without a clock gate above it"
  }
  return [expr {$target - [mean_of [dict get $found ""]]}]
}

# Clocks a pin from net through a new buffer of master placed at the pin.
proc hang_on_buffer {iterm net master name} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}buf]
  set output [odb::dbNet_create $block ${name}net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

# The single pin that a clock port drives once the tree is built: its root buffer's input.
proc tree_root_input {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set roots [$net getITerms]
  if {[llength $roots] != 1} {
    utl::error FLW 65 "the $clock port drives [llength $roots] pins after the tree, not one root buffer"
  }
  return [lindex $roots 0]
}

# Puts delay cells in front of load_iterm, each at the load, until the
# command measure (the ns still missing, at the slow corner) reaches zero. A
# cell that overshoots becomes a smaller one (see below), and is taken out
# again if even that is further off than before.
proc delay_in_front {load_iterm measure prefix} {
  set load [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]
  lassign [[$load_iterm getInst] getLocation] x y
  set missing [{*}$measure]
  set count 0
  while {$missing > 0 && $count < 16} {
    set net [[$load_iterm getNet] getName]
    set name ${prefix}_$count
    insert_buffer -buffer_cell [lindex $::clock_delay_cells 0] -net $net -load_pins [list $load] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    # With a single load, insert_buffer ignores the names given, so the new
    # cell is found as the driver of the load's input.
    set inst [[[$load_iterm getNet] getFirstOutput] getInst]
    set left [{*}$measure]
    if {$left < 0} {
      # It overshoots: the largest smaller cell that still leaves some delay
      # missing, so that the next cells can finish; failing that, the cell
      # that leaves least off the target. Taking the nearer of the two at
      # once left top 18's register tree 0.145 ns late, where the second
      # delay cell and a buffer after it would have come within 0.05 ns.
      set best [lindex $::clock_delay_cells 0]
      set best_left $left
      foreach cell [lrange $::clock_delay_cells 1 end] {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set left [{*}$measure]
        if {$left >= 0 && $left < $missing} {
          set best $cell
          set best_left $left
          break
        }
        if {$best_left < 0 && abs($left) < abs($best_left)} {
          set best $cell
          set best_left $left
        }
      }
      # Measured again after the last swap: inserting the next cell on the
      # output net of a cell swapped since the last estimate stopped top 16's
      # first clock-tree runs with EST-0104 (inconsistent parasitics state).
      $inst swapMaster [[ord::get_db] findMaster $best]
      set left [{*}$measure]
    }
    utl::info FLW 67 [format "%s %s: %.3f ns left" $name [[$inst getMaster] getName] $left]
    if {abs($left) >= $missing} {
      # The last cell overshoots by more than it was missing: take it out.
      take_out_buffer $inst
      utl::info FLW 74 [format "%s taken out again: %.3f ns left" $name $missing]
      break
    }
    set missing $left
    incr count
  }
}

# Puts delay cells above the root of a clock's register tree until its
# registers with no clock gate above them meet target on average.
proc delay_above_root {root_input clock target} {
  utl::info FLW 66 [format "%s register tree %.3f ns early of the target" $clock [clock_balance $target $clock]]
  delay_in_front $root_input [list clock_balance $target $clock] ${clock}_delay
}

# Delays each partition's clock branch, in front of the buffer at its clock
# pin, until its registers meet target on average.
proc delay_partition_branches {target} {
  foreach {name buffer} [partition_clock_buffers] {
    set input [$buffer findITerm A]
    utl::info FLW 83 [format "%s: clock branch %.3f ns early of the target" $name [partition_missing $target $name/clk]]
    delay_in_front $input [list partition_missing $target $name/clk] ${name}_clk_delay
  }
}

# The latest mean arrival of any clock gate's registers, in ns at the slow corner.
proc latest_gate_mean {clocks} {
  set latest 0.0
  foreach clock $clocks {
    set means [dict values [gated_arrivals $clock]]
    if {[llength $means]} {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$means])}]
    }
  }
  return $latest
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  foreach inst $::fixed_clock_gates {
    $inst setPlacementStatus PLACED
  }
  set clocks {clk axi_clk}
  foreach clock $clocks {
    set roots($clock) [tree_root_input $clock]
  }

  # PARTITION BRANCH
  set port_net [[$block findBTerm clk] getNet]
  set index 0
  foreach {iterm old_net} $::partition_clock_pins {
    hang_on_buffer $iterm $port_net $::partition_clock_buffer partition_clk_$index
    incr index
  }
  detailed_placement {*}$::legalize_args
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::clock_net_wire
  set target [expr {[partition_pin_arrival] + [partition_insertion]}]

  # GATE TREES AND THE DELAY ABOVE THE REGISTER TREES
  # axi_clk is clk divided outside the block with aligned edges, and the
  # paths between the two are timed as synchronous, so both clocks' registers
  # are balanced to the same target. Each gate tree is taken from its
  # register tree's input before the delay above it.
  foreach clock $clocks {
    build_gate_tree [$roots($clock) getNet] $clock
  }
  split_wide_clock_nets
  hang_far_sinks
  set root_input $roots(clk)

  # STAGING MACROS
  # Leaf buffers of the register tree with no clock gate above them.
  set regs [[[$root_input getInst] findITerm X] getNet]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || ![ungated_to $input $regs]} {
      continue
    }
    lappend leaves $inst $input
  }
  set index 0
  foreach {iterm old_net} $::staging_clock_pins {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach {leaf input} $leaves {
      if {[llength [$input getITerms]] >= 8} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best $input
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 68 "no leaf of the register tree can take a staging clock buffer"
    }
    hang_on_buffer $iterm $best $::staging_clock_buffer staging_clk_$index
    utl::info FLW 69 "[[$iterm getInst] getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
    incr index
  }
  detailed_placement {*}$::legalize_args

  # LEAF BALANCE
  # The tree builder's leaves of the register tree reach their registers over
  # 0.5 ns apart (top 18 at the tree step: 3.76 to 4.26 ns, median 3.92 ns,
  # the latest 119 behind a repeater that the clock-net repair put on a long
  # leaf wire), and the routed top 17 kept that spread (3.87 to 4.43 ns). The
  # delay above the root moves them all together, so the early leaves are
  # first raised to the latest by buffers in front of them, while the tree
  # still runs over 1 ns early of the target. The sinks under each clock gate
  # likewise, to that gate's latest group, before the gates are balanced:
  # the dealer's link gates reached their registers 3.77 to 4.43 ns (top 19's
  # first tree step, without this).
  # axi_clk's too: in top 19 its reset synchronizer, behind a far-sink
  # buffer pair, was clocked after the mean arrival that axi_rst_n's budget
  # counts from, and missed removal in shift mode at the fast corner by
  # 0.038 ns.
  balance_leaves clk
  balance_leaves axi_clk

  # RAISED TARGET
  # Delay can only be added, so a gate whose registers are clocked after the
  # partitions' mean stays late: top 15's routed gate groups came to 2.96 to
  # 3.91 ns against partitions at 2.73 to 2.79 (flat skew 1.456 ns). The
  # target is the latest gate group's mean, at most clock_target_raise ns
  # above the partitions', and each partition's branch is delayed to it.
  set latest [latest_gate_mean $clocks]
  set raised [expr {min($latest, $target + $::clock_target_raise)}]
  utl::info FLW 81 [format "target %.3f ns from the partitions, latest gate group %.3f ns: target %.3f ns" \
    $target $latest [expr {max($target, $raised)}]]
  if {$raised > $target} {
    set target $raised
    delay_partition_branches $target
  }
  # The gates first: their delay cells and the legalizing around them moved
  # the register tree 0.105 ns later after it had met the target (top 19's
  # tree step, 3.827 ns against 3.722).
  foreach clock $clocks {
    balance_gates $target $clock
  }
  foreach clock $clocks {
    delay_above_root $roots($clock) $clock $target
  }
  set values {}
  dict for {key found} [leaf_arrivals clk] {
    if {[dict get $::leaf_gates $key] eq ""} {
      lappend values {*}$found
    }
  }
  utl::info FLW 89 [format "clk registers with no clock gate above them: %.3f to %.3f ns, mean %.3f ns against %.3f" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values] $target]

  global_connect
  estimate_parasitics -placement
  report_clock_latency -clocks clk -include_internal_latency
}

# Raises each group of leaf_arrivals whose registers are clocked earlier on
# average than the latest group's, less leaf_balance_tolerance, by buffers of
# leaf_balance_cell in front of its pin, one a round. Buffers, not delay
# cells: they scale across the corners as the tree's own buffers do.
proc balance_leaves {clock} {
  set block [ord::get_db_block]
  set master $::leaf_balance_cell
  set means [dict map {leaf values} [leaf_arrivals $clock] {mean_of $values}]
  if {![dict size $means]} {
    utl::error FLW 88 "no sink of $clock found"
  }
  # Each gate's groups are raised to that gate's latest, the ungated ones to theirs.
  set tops {}
  dict for {name mean} $means {
    set gate [dict get $::leaf_gates $name]
    if {![dict exists $tops $gate] || $mean > [dict get $tops $gate]} {
      dict set tops $gate $mean
    }
  }
  set values [leaf_spreads $means]
  utl::info FLW 89 [format "%s: %d sink groups under %d gates and the register tree; widest spread under one gate %.3f ns, register tree %.3f to %.3f ns" \
    $clock [dict size $means] [expr {[dict size $tops] - 1}] {*}$values]
  set delay 0.09
  set added 0
  for {set round 0} {$round < $::leaf_balance_rounds} {incr round} {
    set placed {}
    dict for {name mean} $means {
      set missing [expr {[dict get $tops [dict get $::leaf_gates $name]] - $mean}]
      if {$missing < $::leaf_balance_tolerance || $missing < $delay / 2} {
        continue
      }
      set split [string last / $name]
      set pin [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
      lassign [$pin getAvgXY] found x y
      set cell_name ${clock}_leaf_delay_${round}_[llength $placed]
      insert_buffer -buffer_cell $master -net [[$pin getNet] getName] -load_pins [list $name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $cell_name -net_name ${cell_name}_net
      lappend placed $name $mean
    }
    if {![llength $placed]} {
      break
    }
    incr added [expr {[llength $placed] / 2}]
    detailed_placement {*}$::legalize_args
    set means [dict map {leaf values} [leaf_arrivals $clock] {mean_of $values}]
    set gains {}
    foreach {name before} $placed {
      if {[dict exists $means $name]} {
        lappend gains [expr {[dict get $means $name] - $before}]
      }
    }
    if {[llength $gains]} {
      set delay [mean_of $gains]
    }
    utl::info FLW 89 [format "%s leaf balance round %d: %d buffers of %.3f ns; widest spread under one gate %.3f ns, register tree %.3f to %.3f ns" \
      $clock $round [expr {[llength $placed] / 2}] $delay {*}[leaf_spreads $means]]
  }
  utl::info FLW 89 "$clock: $added leaf balance buffers"
}

# {widest spread of group means under one gate, register tree's least and greatest group mean}
proc leaf_spreads {means} {
  set low {}
  set high {}
  dict for {name mean} $means {
    set gate [dict get $::leaf_gates $name]
    if {![dict exists $low $gate] || $mean < [dict get $low $gate]} {
      dict set low $gate $mean
    }
    if {![dict exists $high $gate] || $mean > [dict get $high $gate]} {
      dict set high $gate $mean
    }
  }
  set widest 0.0
  dict for {gate value} $low {
    if {$gate ne ""} {
      set widest [expr {max($widest, [dict get $high $gate] - $value)}]
    }
  }
  return [list $widest [dict get $low ""] [dict get $high ""]]
}

# Whether the path from net up to the register tree's root net passes only buffers.
proc ungated_to {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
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

# Removes the register tree's buffers that clock nothing but dummy loads once
# the gates have left it, with those loads.
proc remove_idle_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_* $name]} {
        continue
      }
      set output [$inst getFirstOutput]
      set loads 0
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set output [$inst getFirstOutput]
      set net "NULL"
      if {$output ne "NULL"} {
        set net [$output getNet]
      }
      # A dummy load goes with the buffer whose net it sat on.
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst && [string match clkload* [[$iterm getInst] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# Moves every clock gate's clock pin from the register tree to a tree of its
# own, built by halving the gates' spread into groups of gate_tree_fanout and
# driven from tap.
# Builds buffers of gate_tree_buffer over items {iterm x y}, halving their
# spread into groups of at most gate_tree_fanout, level by level until one
# buffer is left; returns {input-iterm buffers levels} of that root buffer.
proc fanout_tree {items prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_tree_buffer]
  set level $items
  set depth 0
  set count 0
  while {1} {
    set groups [split_by_place $level $::gate_tree_fanout]
    set next {}
    set index 0
    foreach group $groups {
      set name ${prefix}_${depth}_$index
      if {[llength $groups] == 1} {
        set name ${prefix}_root
      }
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set level $next
    incr depth
    if {[llength $level] == 1} {
      return [list [lindex $level 0 0] $count $depth]
    }
  }
}

# Disconnects iterm and returns it as an item {iterm x y}.
proc take_sink {iterm} {
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [expr {round($x)}] [expr {round($y)}]]
}

proc build_gate_tree {tap clock} {
  set block [ord::get_db_block]
  set items {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_port_above [$iterm getNet]] ne $clock} {
      continue
    }
    lappend items [take_sink $iterm]
  }
  if {![llength $items]} {
    return
  }
  set idle [remove_idle_clock_cells]
  lassign [fanout_tree $items ${clock}_gate_tree] root count depth
  $root connect $tap
  utl::info FLW 75 "$clock: [llength $items] clock gates moved to a tree of $count buffers in $depth levels from [$tap getName]; $idle idle cells of the register tree removed"
  detailed_placement {*}$::legalize_args
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::clock_net_wire
}

# The cell library limits every net to a fanout of 8, but the tree builder
# leaves some gated nets' root buffers driving up to 32 registers (top 8, the
# dealer's link gates). Such loads get a small tree of their own.
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] && ![is_clock_gate $inst]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::gate_tree_fanout} {
      continue
    }
    set items {}
    foreach iterm $loads {
      lappend items [take_sink $iterm]
    }
    lassign [fanout_tree $items split_[incr split]] root count depth
    $root connect $net
    utl::info FLW 80 "[$net getName]: [llength $loads] loads split under $count buffers"
  }
  if {$split} {
    detailed_placement {*}$::legalize_args
  }
}

# Splits items {iterm x y} into groups of at most size whose spread (width
# and height together) is at most reach, halving along the longer side.
proc split_by_reach {items size reach} {
  set groups {}
  foreach group [split_by_place $items $size] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $reach || [llength $group] == 1} {
      lappend groups $group
    } else {
      lappend groups {*}[split_by_reach $group [expr {([llength $group] + 1) / 2}] $reach]
    }
  }
  return $groups
}

# FAR SINKS
# The tree builder can leave a leaf buffer far from some of its registers.
# In top 16 a leaf of the status counters' gate drove counter_value[23] 750 um
# away over 0.31 pF of wire, and the pin saw 384 ps of slew at the typical
# corner against 150. The clock-net repair splits only wires over
# clock_net_wire, and at 400 um it also lengthened the gate trees' paths, so
# that the latest gate group came 1.08 ns later. Instead, sinks beyond
# clock_sink_reach of their leaf get a buffer beside them, fed from the leaf
# by repeaters at most that far apart. Groups are split by spread as well as
# by count: in top 17 one buffer took three far sinks at x 900 um and one at
# 1,862 um, and the last saw 395 ps of slew at the typical corner.
proc hang_far_sinks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_tree_buffer]
  set reach [expr {$::clock_sink_reach * [$block getDbUnitsPerMicron]}]
  set hung 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkbuf_* [$load getName]] || [string match clkload* [$load getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set items [lmap iterm $far {take_sink $iterm}]
    foreach group [split_by_reach $items $::gate_tree_fanout $reach] {
      set sx 0
      set sy 0
      foreach item $group {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set stages [expr {int(ceil(double($length) / $reach))}]
      set from $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        # Along x first, then y
        set along [expr {double($length) * $stage / $stages}]
        set step_x [expr {min($along, abs($cx - $dx))}]
        set x [expr {round($dx + ($cx >= $dx ? $step_x : -$step_x))}]
        set y [expr {round($dy + ($cy >= $dy ? 1 : -1) * ($along - $step_x))}]
        set name far_clk_${count}_$stage
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set from $output
      }
      foreach item $group {
        [lindex $item 0] connect $from
      }
      incr hung [llength $group]
      incr count
    }
  }
  utl::info FLW 84 "$hung clock sinks beyond $::clock_sink_reach um of their leaf moved to $count buffers of their own"
  if {$count} {
    detailed_placement {*}$::legalize_args
    estimate_parasitics -placement
  }
}

# The port that a clock net comes from through buffers and delay cells, or "".
proc clock_port_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean slow-corner arrival of each gate's registers, in ns: {gate-name ns}.
proc gated_arrivals {clock} {
  set found [arrivals_by_gate $clock]
  dict unset found ""
  return [dict map {gate values} $found {mean_of $values}]
}

# Delays each gate's clock pin by cells in front of it until its registers'
# mean arrival is within gate_balance_tolerance of target. Each round adds at
# most one cell a gate, chosen by the delays the cells showed so far.
proc balance_gates {target clock} {
  set block [ord::get_db_block]
  set delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08}
  set arrivals [gated_arrivals $clock]
  set added 0

  # What every gate misses goes above the gate tree's root.
  set root [$block findInst ${clock}_gate_tree_root_buf]
  if {$root ne "NULL" && [dict size $arrivals]} {
    set input [$root findITerm A]
    lassign [$root getLocation] x y
    for {set count 0} {$count < 8} {incr count} {
      set missing [expr {$target - [tcl::mathfunc::max {*}[dict values $arrivals]]}]
      set cell ""
      foreach {master delay} $delays {
        if {$delay <= $missing} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} {
        break
      }
      # insert_buffer crashes without the names, though it ignores them for a single load.
      insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list [$root getName]/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${clock}_gate_tree_delay_$count \
        -net_name ${clock}_gate_tree_delay_${count}_net
      set before [tcl::mathfunc::max {*}[dict values $arrivals]]
      set arrivals [gated_arrivals $clock]
      set after [tcl::mathfunc::max {*}[dict values $arrivals]]
      dict set delays $cell [expr {$after - $before}]
      utl::info FLW 79 [format "%s: %s above the gate tree: latest gate %.3f ns against %.3f" $clock $cell $after $target]
      incr added
    }
  }

  for {set round 0} {$round < $::gate_balance_rounds} {incr round} {
    set placed {}
    dict for {name arrival} $arrivals {
      set missing [expr {$target - $arrival}]
      if {$missing < $::gate_balance_tolerance} {
        continue
      }
      set cell ""
      foreach {master delay} $delays {
        if {$delay <= $missing + $::gate_balance_tolerance} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} {
        continue
      }
      set gate [$block findInst $name]
      set pin [$gate findITerm CLK]
      set net [$pin getNet]
      lassign [$pin getAvgXY] found x y
      set cell_name ${clock}_gate_delay_${round}_[llength $placed]
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $name/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $cell_name -net_name ${cell_name}_net
      lappend placed $name $cell $arrival
      incr added
    }
    if {![llength $placed]} {
      break
    }
    detailed_placement {*}$::legalize_args
    set arrivals [gated_arrivals $clock]
    # Learn each cell's delay from what it gave this round.
    set seen {}
    foreach {name cell before} $placed {
      if {[dict exists $arrivals $name]} {
        dict lappend seen $cell [expr {[dict get $arrivals $name] - $before}]
      }
    }
    dict for {cell values} $seen {
      dict set delays $cell [mean_of $values]
    }
    set delays [concat {*}[lsort -real -decreasing -stride 2 -index 1 $delays]]
    set late 0
    set worst 0.0
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, abs($arrival - $target))}]
    }
    utl::info FLW 76 [format "%s gate balance round %d: %d cells, gates within %.3f ns of the target; cell delays %s" \
      $clock $round [expr {[llength $placed] / 3}] $worst $delays]
  }
  set values [dict values $arrivals]
  if {[llength $values]} {
    utl::info FLW 77 [format "%s: %d gate delay cells; gated registers' gate means %.3f to %.3f ns against %.3f" \
      $clock $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
}
