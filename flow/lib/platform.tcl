set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::cell_libs(slow) $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::cell_libs(fast) $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set ::cell_libs(typ) $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set ::sram_corner(slow) slow_1p08V_125C
set ::sram_corner(fast) fast_1p32V_m55C
set ::sram_corner(typ) typ_1p20V_25C

# Defaults that a level's setup.tcl may override: the cell that buffer_ports
# puts at each signal port, and arguments for the first setup repair of the
# placement and clock-tree stages.
set ::port_buffer_cell sg13g2_buf_1
set ::first_repair_args {}

proc read_views {{corners {slow fast}}} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_libs($corner)
    foreach lib $::macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc sram_views {master} {
  lappend ::macro_lefs $::sram_dir/lef/$master.lef
  foreach corner {slow typ fast} {
    lappend ::macro_libs($corner) $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
}

proc make_cell_tracks {} {
  # Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um row
  # subdivision), which the stock tracks miss.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
