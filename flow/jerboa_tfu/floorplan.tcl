set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row 3.78
set site 0.48

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

# DIE AND ROWS
# The die is two partitions wide and high, with the spine between the rows of
# partitions and a channel between the columns.
set partitions [instances_of $partition_master]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set spine_height [expr {$spine_rows * $row}]
set channel [expr {$channel_sites * $site}]
set core_width [expr {2 * $partition_width + $channel}]
set core_height [expr {2 * $partition_height + $spine_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_cell_tracks

# PARTITIONS
# Every copy turns its pin edge to the spine and its bank column to the
# vertical centre line.
set spine_lly [expr {$core_lly + $partition_height}]
set spine_ury [expr {$spine_lly + $spine_height}]
set east_llx [expr {$core_llx + $partition_width + $channel}]
set places [dict create \
  u_partition_nw [list $core_llx $spine_ury R0] \
  u_partition_ne [list $east_llx $spine_ury MY] \
  u_partition_sw [list $core_llx $core_lly MX] \
  u_partition_se [list $east_llx $core_lly R180]]
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::error FLW 41 "no place for partition $name"
  }
  lassign [dict get $places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# The channels between the partitions carry only top routing.
set channel_llx [expr {round(($core_llx + $partition_width) * $dbu)}]
set channel_urx [expr {round($east_llx * $dbu)}]
odb::dbBlockage_create $block $channel_llx [expr {round($core_lly * $dbu)}] $channel_urx [expr {round($spine_lly * $dbu)}]
odb::dbBlockage_create $block $channel_llx [expr {round($spine_ury * $dbu)}] $channel_urx [expr {round($core_ury * $dbu)}]

# PIN FAN-OUT STRIPS
# In top 12 the north-west partition's edge brought 186 pins out over 200 um,
# and the cells placed under them (repair buffers, the diodes of
# flow/jerboa_tfu/diodes.tcl and the status counters) filled the spine there
# to 73%: 976 of the detailed router's 987 violations lay in that pocket. No
# cell is placed within pin_keepout of a partition's edge along each run of its
# pins, so that their wires can turn into the spine before they meet cells.
foreach inst $partitions {
  set box [$inst getBBox]
  set north [expr {[$box yMin] >= round($spine_ury * $dbu) - 1}]
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  set xs [lsort -integer $xs]
  set gap [expr {round($pin_run_gap * $dbu)}]
  set runs {}
  set first [lindex $xs 0]
  set last $first
  foreach x [lrange $xs 1 end] {
    if {$x - $last > $gap} {
      lappend runs [list $first $last]
      set first $x
    }
    set last $x
  }
  if {[llength $xs]} {
    lappend runs [list $first $last]
  }
  set reach [expr {round($pin_keepout * $dbu)}]
  set side [expr {round($pin_run_margin * $dbu)}]
  foreach run $runs {
    lassign $run low high
    set llx [expr {max($low - $side, round($core_llx * $dbu))}]
    set urx [expr {min($high + $side, round($core_urx * $dbu))}]
    if {$north} {
      odb::dbBlockage_create $block $llx [expr {[$box yMin] - $reach}] $urx [$box yMin]
    } else {
      odb::dbBlockage_create $block $llx [$box yMax] $urx [expr {[$box yMax] + $reach}]
    }
  }
  utl::info FLW 97 "[$inst getName]: [llength $xs] pins in [llength $runs] runs, each kept clear for $pin_keepout um"
}

# STAGING
# Two rows face their pins across a channel at the centre of the spine, with
# a gap on the centre line for the clock trunk.
set staging [instances_of $staging_master]
if {[llength $staging] != 4} {
  utl::error FLW 42 "expected 4 staging macros of $staging_master, found [llength $staging]"
}
set master [[lindex $staging 0] getMaster]
set staging_width [expr {double([$master getWidth]) / $dbu}]
set staging_height [expr {double([$master getHeight]) / $dbu}]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set centre_y [expr {($spine_lly + $spine_ury) / 2.0}]
set west_x [expr {$core_llx + floor(($centre_x - $staging_gap / 2.0 - $staging_width - $core_llx) / $site) * $site}]
set east_x [expr {$core_llx + ceil(($centre_x + $staging_gap / 2.0 - $core_llx) / $site) * $site}]
set low_y [expr {$core_lly + floor(($centre_y - $staging_channel / 2.0 - $staging_height - $core_lly) / $row) * $row}]
set high_y [expr {$core_lly + ceil(($low_y + $staging_height + $staging_channel - $core_lly) / $row) * $row}]
foreach inst $staging x [list $west_x $east_x $west_x $east_x] y [list $low_y $low_y $high_y $high_y] orient {MX MX R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set margin [expr {round($staging_halo * $dbu)}]
  if {$orient eq "MX"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMax]
    # The row on the channel side of the south pair: its n-well lay 1.565 um
    # from the macros' own, against the kit's 1.8 um of p-well between n-wells
    # of different nets (NW.b1, two markers along both south macros' channel
    # edges in top 19's drc run). The north pair's channel edge has no marker.
    # The row is kept clear as wide as the halo: kept clear over the macro's
    # width alone, it left four NW.b1 markers at the macros' corners in top
    # 24's drc run, from the cells beside the cleared stretch (runs/top25.rst).
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMax] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + round(max($row, $staging_pin_strip) * $dbu)}]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - round($staging_pin_strip * $dbu)}] [expr {[$box xMax] + $margin}] [$box yMin]
  }
}
cut_rows

# STATUS COUNTERS
# Each status counter's registers, step flop and clock gate are placed at the
# end of the spine nearest the pin of its count event's outside half, so that
# the pin's 3.7 ns of outside delay leaves its wire short; the counter's value then
# crosses the spine to the AXI read registers on a register-to-register path
# with a whole cycle. In top 25's clock-tree stage the tile counter, placed in
# the spine's middle, missed setup by 0.774 ns from req_ready at the north
# row's east end (x 3,576 um), through 1.7 ns of wire buffers
# (runs/top25.rst). The tile counter (req_ready, north row's east end) and
# the pixel counter (pix_ready, east edge) go to the east end, the descriptor
# counter (desc_valid, west edge) to the west end. The cells stand in rows
# from a corner, FIRM through the global placement, which then draws the
# counter's logic to them (flow/place_global.tcl sets them PLACED again);
# fences around them (odb regions) made the global placement diverge
# (GPL-0304). Index k of the RTL's counters holds bits 32k to 32k + 31 of
# counter_value.
proc counter_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_register_file\.counter_value\[(\d+)\]\$} $plain -> bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {^u_register_file\.g_counter\[(\d)\]\.(carry_in\[\d\]\$|u_counter_gate\.u_cell$)} $plain -> index]} {
    return $index
  }
  if {[regexp {^u_register_file\.counter_step\[(\d)\]\$} $plain -> index]} {
    return $index
  }
  return ""
}
set counter_row_width 120.0
set counter_rows_height [expr {4 * $row}]
set east_counter_x [expr {$core_urx - 20.0 - $counter_row_width}]
set west_counter_x [expr {$core_llx + 20.0}]
set counter_corners [dict create \
  0 [list $east_counter_x [expr {$centre_y - 10.0 - $counter_rows_height}]] \
  1 [list $west_counter_x [expr {$centre_y - $counter_rows_height / 2.0}]] \
  2 [list $east_counter_x [expr {$centre_y + 10.0}]]]
set counter_cells {0 {} 1 {} 2 {}}
foreach inst [$block getInsts] {
  set index [counter_of [$inst getName]]
  if {$index ne ""} {
    dict lappend counter_cells $index $inst
  }
}
set row_orients {}
foreach core_row [$block getRows] {
  dict set row_orients [[$core_row getBBox] yMin] [$core_row getOrient]
}
dict for {index cells} $counter_cells {
  # 32 value bits, 3 carry flags, the step flop and the gate
  if {[llength $cells] != 37} {
    utl::error FLW 144 "status counter $index: [llength $cells] cells found, expected 37"
  }
  lassign [dict get $counter_corners $index] x0 y0
  set llx [expr {round(($core_llx + ceil(($x0 - $core_llx) / $site) * $site) * $dbu)}]
  set y [expr {round(($core_lly + ceil(($y0 - $core_lly) / $row) * $row) * $dbu)}]
  set x $llx
  set limit [expr {$llx + round($counter_row_width * $dbu)}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $limit} {
      set x $llx
      set y [expr {$y + round($row * $dbu)}]
    }
    if {![dict exists $row_orients $y]} {
      utl::error FLW 146 "no row at y [expr {double($y) / $dbu}] um for status counter $index"
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + round($site * $dbu)}]
  }
  utl::info FLW 145 [format "status counter %d: 36 cells from x %.2f um, y %.2f um" $index [expr {double($llx) / $dbu}] [expr {double([lindex [dict get $counter_corners $index] 1])}]]
}

# No rows stay in the channels, where the grid's straps cannot reach them.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_llx && [$box xMax] <= $channel_urx} {
    odb::dbRow_destroy $row
  }
}

# PINS
# North and south pins reach the spine on TopMetal1 between the partitions'
# supply straps, and the clock comes up the south channel.
set straps {}
foreach inst $partitions {
  set llx [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set low [expr {double([$box xMin]) / $dbu}]
        set high [expr {double([$box xMax]) / $dbu}]
        if {$mirrored} {
          lassign [list [expr {$partition_width - $high}] [expr {$partition_width - $low}]] low high
        }
        lappend straps [list [expr {$llx + $low}] [expr {$llx + $high}]]
      }
    }
  }
}

# pdngen also runs the core's TopMetal1 straps over the mirrored partitions,
# out of line with theirs, so the pins keep clear of both.
set centre [expr {$core_llx + $strap_offset}]
while {$centre < $core_urx} {
  lappend straps [list [expr {$centre - $strap_width / 2.0}] [expr {$centre + $strap_width / 2.0}]]
  set centre [expr {$centre + $strap_pitch / 2.0}]
}
set straps [lsort -unique $straps]

# Scan chains 4k to 4k + 3 run straight through partition k (NW 0, NE 1, SW 2,
# SE 3), whose scan pins lie at its outer end, 235 um from the die's side
# edge. Their top pins go on that side edge, at the spine's end nearest the
# partition: on the south edge's centre, chain 1's output crossed 3.5 mm and
# missed the func budget by 0.186 ns in top 18's sign-off run.
proc scan_pins {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
place_pin_row [scan_pins {0 1 2 3}] left [expr {$spine_ury - 60.0}] [expr {$spine_ury - 20.0}] {Metal3 Metal5}
place_pin_row [scan_pins {8 9 10 11}] left [expr {$spine_lly + 20.0}] [expr {$spine_lly + 60.0}] {Metal3 Metal5}
place_pin_row [scan_pins {4 5 6 7}] right [expr {$spine_ury - 60.0}] [expr {$spine_ury - 20.0}] {Metal3 Metal5}
place_pin_row [scan_pins {12 13 14 15}] right [expr {$spine_lly + 20.0}] [expr {$spine_lly + 60.0}] {Metal3 Metal5}
place_pin_row [concat [ports desc_*]] left [expr {$spine_lly + 80.0}] [expr {$spine_ury - 80.0}] {Metal3 Metal5}
place_pin_row [concat [ports pix_*]] right [expr {$spine_lly + 100.0}] [expr {$spine_ury - 100.0}] {Metal3 Metal5}
place_pin_row [concat [ports fill_*] [ports req_*]] top [expr {$centre_x - $edge_pin_span / 2.0}] [expr {$centre_x + $edge_pin_span / 2.0}] TopMetal1 $straps
place_pin_row clk bottom [expr {$centre_x - 2.0}] [expr {$centre_x + 2.0}] Metal4
set south [concat [ports s_axi_*] [ports axi_clk] [ports *rst_n] [ports test_mode] [ports scan_en] [scan_pins {16 17 18 19}]]
place_pin_row $south bottom [expr {$centre_x - $edge_pin_span / 2.0}] [expr {$centre_x + $edge_pin_span / 2.0}] TopMetal1 $straps

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The spine's TopMetal1 straps continue those of the unmirrored partitions.
# Out of line with them, pdngen left the spine's rails on one net without a
# path to the TopMetal2 pins (PSM-0069).
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}] -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name staging -cells $staging_master -grid_over_boundary
add_pdn_stripe -grid staging -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid staging -layers {Metal4 Metal5}
add_pdn_connect -grid staging -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name partitions -cells $partition_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
pdngen
