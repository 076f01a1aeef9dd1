remove_surplus_delay_cells $eco_hold_margin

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

