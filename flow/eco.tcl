foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/scan.tcl
source flow/parasitics.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

read_views
set stage $::env(STAGE)
read_db $::env(INPUT_DB)

# EXTRACTION
# The extractor drops the router's minimum-area patches from the wires it
# reads, so the stage runs in two sessions: the first extracts the routed
# layout, and the second repairs on that SPEF beside an untouched database.
if {[info exists ::env(ECO_EXTRACTION)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $build/${stage}_before.spef
  exit
}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO ON THE ROUTED LAYOUT
# Extracted wires read slower than the global-route estimate, and the repair
# after global routing cannot see them. This stage times the routed layout
# on its own extraction, scaled as sign-off scales it, makes the level's own
# repairs (flow/LEVEL/eco.tcl), and routes again only the nets whose pins
# the repairs touched. The new routes of those nets can again miss, so the
# stage runs twice, the second time on the first one's layout.
read_corner_spefs $build/${stage}_before.spef
report_stage_timing $build/reports/${stage}_before.txt
report_check_types -max_slew -max_capacitance -violators >> $build/reports/${stage}_before.txt

# The signature of a net: each pin with its cell, place and orientation.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The second round mends the paths that the first round's new routes spoiled
# by sizing and cloning alone. On the partition, rebuffering a net that the
# first round had built stopped its repair (RSZ-0074, a global route that
# reached one of the net's two pins), and taking out a buffer crashed it in
# the same wire trees.
set eco_repair_args [expr {$stage eq "5_3_eco" ? {} : {-skip_buffering -skip_buffer_removal}}]
set eco_repair_args [lmap flag $eco_repair_args {expr {$flag in $legal_repair_args ? [continue] : $flag}}]

# Outside the incremental global route, a net merged by removing buffers gets
# the guides of every net it was made of, which meet at the removed cells, and
# loses its wires. The incremental route then starts from those guides. Top
# 16's merged nets had their guides cleared instead, and three of them, which
# no later repair touched, came out of the incremental route without guides
# and were never routed (sign-off: open, a Metal1 pin not reached).
# Disconnecting and connecting a pin of each in the incremental route did not
# mend it (the same opens in a rerun of both rounds).
proc merge_records {names} {
  set block [ord::get_db_block]
  set records {}
  foreach name $names {
    set inst [$block findInst $name]
    set guides {}
    set anchors {}
    foreach mterm {A X} {
      set net [[$inst findITerm $mterm] getNet]
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ni $names} {
          lappend anchors [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
    lappend records [list $anchors $guides]
  }
  return $records
}

proc restore_merged_routes {records} {
  set block [ord::get_db_block]
  set merged {}
  foreach record $records {
    lassign $record anchors guides
    if {![llength $anchors]} {
      continue
    }
    lassign [lindex $anchors 0] inst_name mterm_name
    set net [[[$block findInst $inst_name] findITerm $mterm_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend merged [$net getName] {*}$guides
  }
  dict for {name guides} $merged {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide [lsort -unique $guides] {
      lassign $guide layer via_layer box congested to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $merged]
}

# SURPLUS DELAY CELLS
# The hold repair after global routing sees the clock wires as estimated, and
# leaves delay cells on some paths that hold no longer needs once the layout
# is extracted. On each failing setup path, the delay cell with the most hold
# slack through it goes while that slack stays above the margin without the
# cell's delay (at most 0.35 ns at the fast corner), one cell a path a round.
# Each level's ECO file calls this ahead of its repairs. Outside the
# incremental global route, clear_routes gives each merged net the guides of
# the nets it was made of (merge_records).
proc remove_surplus_delay_cells {hold_margin {clear_routes 0}} {
  set removed_delay_cells 0
  for {set round 0} {$round < 4} {incr round} {
    set block [ord::get_db_block]
    set surplus {}
    # Timing queries free the path objects, so the paths are read first.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }
    foreach names $paths {
      set best ""
      set best_slack [expr {0.35 + $hold_margin}]
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack > $best_slack} {
          set best [file dirname $name]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set surplus $best 1
      }
    }
    if {[dict size $surplus] == 0} {
      break
    }
    set records [merge_records [dict keys $surplus]]
    remove_buffers {*}[dict keys $surplus]
    incr removed_delay_cells [dict size $surplus]
    if {$clear_routes} {
      restore_merged_routes $records
    }
  }
  utl::info FLW 71 "$removed_delay_cells delay cells removed from failing setup paths"
}

# BUFFER CHAINS
# The repair after global routing leaves short chains of single-fanout
# rebuffer cells on some paths. On top 16b's worst path (-0.874 ns) four
# buf_1 in a row behind _091770_ took 0.54 ns. A level's ECO file can take
# out chains of min_length or more before its repairs, outside the
# incremental global route, as it does the surplus delay cells. A chain fed
# straight from a port stays.
proc remove_short_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  set chains 0
  foreach chain [buffer_chains $min_length] {
    if {[driver_of [[[$block findInst [lindex $chain 0]] findITerm A] getNet]] eq "NULL"} {
      continue
    }
    lappend names {*}$chain
    incr chains
  }
  set records [merge_records $names]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  restore_merged_routes $records
  utl::info FLW 87 "[llength $names] buffers in $chains chains of $min_length or more removed"
}


remove_fillers
global_route -start_incremental
set eco_reroute_pinned 1
set eco_guide_growth 0
set eco_keep_port_guides 0
set eco_guide_reach 50.0
source flow/$::env(DESIGN)/eco.tcl

# LEGALIZATION
# Only new and resized cells are legalized: every other cell is locked in
# place, so that the routes of untouched nets stay valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$legalize_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Only the nets whose pins the repairs changed or moved lose their wires and
# get new guides from the incremental global route. The detailed router
# starts from every other wire as it stands. It once misread the stored
# wires that reach macro and port pins off its tracks (DRT-1010, a
# non-orthogonal wire), with the extraction in the same session. Unless the
# level's ECO file sets eco_reroute_pinned to 0, every net of a macro or port
# pin is routed again as well.
set block [ord::get_db_block]
set touched 0
set rerouted {}
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr touched
    dict set rerouted $name 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pinned [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pinned 1
    }
  }
  if {$pinned && $eco_reroute_pinned} {
    dict set rerouted [$net getName] 1
  }
}
utl::info FLW 70 "$touched nets touched by the ECO, [dict size $rerouted] nets routed again"
# The guides of each net routed again, before the incremental global route
# replaces them: {layer via-layer box congested to-term ...} and their length.
set old_guides {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  set guides {}
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] $box [$guide isCongested] [$guide isConnectedToTerm]]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  if {[llength $guides]} {
    dict set old_guides $name [list $length $guides]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt

# GUIDES KEPT
# The incremental global route can send a touched net far round the full
# spine: in top 16's first round, a hold buffer on one load of net26735 took
# its guides from 11 boxes to 111 and its wire to 3.25 times the length, and
# the net's driver then saw 0.855 pF (2.0 ns). Where a level's ECO file sets
# eco_guide_growth, a touched net whose new guides are longer than that many
# times its old ones gets its old guides back, as long as every one of its
# pins lies within eco_guide_reach um of them. Where it sets
# eco_keep_port_guides, every touched net of a port does the same.
# The old guides with a bridge to each pin they miss, or nothing where a pin
# lies more than reach from them. A bridge runs from the nearest point of
# the nearest old guide to the pin, on every layer from Metal1 up to that
# guide's and at least to Metal3. Top 16's hold buffer on
# fill_data[122] stood 30 um from the gcell of the port buffer it fed, so
# the old guides alone missed it.
proc guides_reaching_pins {net guides reach} {
  set tech [ord::get_db_tech]
  set bridges {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e18
    foreach guide $guides {
      set box [lindex $guide 2]
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$dx + $dy < $nearest_distance} {
        set nearest $box
        set nearest_level [[lindex $guide 0] getRoutingLevel]
        set nearest_distance [expr {$dx + $dy}]
      }
    }
    if {$nearest_distance == 0} {
      continue
    }
    if {$nearest eq "" || $nearest_distance > $reach} {
      return {}
    }
    set half [expr {min([$nearest dx], [$nearest dy]) / 2}]
    set near_x [expr {min(max($x, [$nearest xMin]), [$nearest xMax])}]
    set near_y [expr {min(max($y, [$nearest yMin]), [$nearest yMax])}]
    set bridge [odb::Rect]
    $bridge init [expr {min($near_x, $x) - $half}] [expr {min($near_y, $y) - $half}] \
      [expr {max($near_x, $x) + $half}] [expr {max($near_y, $y) + $half}]
    for {set level 1} {$level <= max(3, $nearest_level)} {incr level} {
      set layer [$tech findRoutingLayer $level]
      lappend bridges [list $layer $layer $bridge 0 0]
    }
  }
  return [concat $guides $bridges]
}
if {$eco_guide_growth > 0 || $eco_keep_port_guides} {
  set kept 0
  set grown 0
  dict for {name entry} $old_guides {
    lassign $entry old_length guides
    set net [$block findNet $name]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {[$box dx] + [$box dy]}]
    }
    set port [expr {$eco_keep_port_guides && [llength [$net getBTerms]] > 0}]
    if {!$port && ($eco_guide_growth <= 0 || $length <= $eco_guide_growth * $old_length)} {
      continue
    }
    incr grown
    set guides [guides_reaching_pins $net $guides [expr {$eco_guide_reach * [$block getDbUnitsPerMicron]}]]
    if {![llength $guides]} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
    }
    incr kept
  }
  utl::info FLW 99 "$grown port nets or nets whose guides grew more than $eco_guide_growth times; $kept of them keep their old guides"
}

# Every net keeps the guides of the first route, so that the router can rip
# up a kept wire where a new one needs its track. Without them it left 122
# shorts against kept wires unmended.
set route_args [list -output_drc $build/reports/${stage}_route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args {*}$route_round_args

# ANTENNAS
set round 1
while {[check_antennas -report_file $build/reports/${stage}_antenna_$round.txt] && $round <= 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20 {*}$route_congestion_args
  detailed_route {*}$route_args {*}$route_round_args
  incr round
}
check_antennas -report_file $build/reports/${stage}_antenna.txt
filler_placement $fill_cells
global_connect
check_placement
write_db $build/$stage.odb
