read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_list {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

# CELLS AND MACROS
# Fill and decap cells are left out of the cell area, as the utilization rule says.
set cell_area 0.0
set cells 0
set left_out 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set halo_text null
    } else {
      set halo_text [box_list $halo]
    }
    lappend macros "{\"name\": \"[string map {\\ {}} [$inst getName]]\", \"master\": \"[$master getName]\",\
      \"orient\": \"[$inst getOrient]\", \"placed\": [expr {[$inst isPlaced] ? "true" : "false"}],\
      \"box\": [box_list [$inst getBBox]], \"halo\": $halo_text}"
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    incr left_out
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# BLOCKAGES AND ROWS
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box_list [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
}
set rows {}
foreach row [$block getRows] {
  lappend rows [box_list [$row getBBox]]
}

set file [open $::env(OUT) w]
puts $file "{"
puts $file "  \"design\": \"[$block getName]\","
puts $file "  \"database\": \"$::env(DATABASE)\","
puts $file "  \"die\": [box_list [$block getDieArea]],"
puts $file "  \"core\": [box_list [$block getCoreArea]],"
puts $file "  \"cells\": $cells,"
puts $file "  \"fill_and_decap_cells\": $left_out,"
puts $file "  \"cell_area_um2\": [format %.3f [expr {$cell_area / $dbu / $dbu}]],"
puts $file "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $file "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \],"
puts $file "  \"rows\": \[\n    [join $rows ",\n    "]\n  \]"
puts $file "}"
close $file
