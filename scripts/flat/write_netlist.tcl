source flow/lib/platform.tcl

# VIEWS
set ::macro_lefs {}
foreach master $::env(SRAM_MASTERS) {
  sram_views $master
}
foreach lef $::env(BLOCK_LEFS) {
  lappend ::macro_lefs $lef
}
read_views slow
read_db $::env(DATABASE)

# NETLIST
# Fillers, taps and other masters without a signal pin have no place in a
# timing netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Parasitics estimated from placement serve only the check's own test.
if {$::env(SPEF) ne ""} {
  set_parasitics
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
