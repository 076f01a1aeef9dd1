# SURPLUS DELAY CELLS
# The hold repair after global routing sees the clock wires as estimated, and
# leaves delay cells on some paths that hold no longer needs once the layout
# is extracted. On each failing setup path, the delay cell with the most hold
# slack through it goes while that slack stays above the margin without the
# cell's delay (at most 0.35 ns at the fast corner), one cell a path a round.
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
    set best_slack [expr {0.35 + $eco_hold_margin}]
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
  remove_buffers {*}[dict keys $surplus]
  incr removed_delay_cells [dict size $surplus]
}
utl::info FLW 71 "$removed_delay_cells delay cells removed from failing setup paths"

# SRAM INPUT DRIVERS
# The reroute below can detour a net into an SRAM pin where the repair cannot
# foresee it. A 0.38 pF detour to a bank address pin gave a buf_4 a slew of
# 1.05 ns, so every buffer into a macro input is made at least a buf_8.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && [[$cell getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        incr upsized
      }
    }
  }
}
utl::info FLW 72 "$upsized buffers into macro inputs upsized"

# The resized buffers' pins have moved, and the repair builds its wire trees
# from global routes that must reach them (RSZ-0074), so their nets are
# routed again before the repair starts.
global_route -end_incremental -allow_congestion
global_route -start_incremental

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup {*}$legal_repair_args -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 30 -skip_pin_swap \
  {*}$eco_repair_args
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10

