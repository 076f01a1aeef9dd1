read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {args} {
  return [join [lmap value $args {format %.4f [expr {double($value) / $::dbu}]}] "\t"]
}

proc rect {box} {
  return [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# One line per shape of each supply net, with tab-separated fields in um:
#   wire NET LAYER X0 Y0 X1 Y1             special wire or port pin
#   via NET BOTTOM TOP CUTS X0 Y0 X1 Y1    special via, with its number of cuts
#   pin NET LAYER X0 Y0 X1 Y1              supply pin shape of a cell or macro
set file [open $::env(OUT) w]
puts $file "design\t[$block getName]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $file "net\t$name\t[$net getSigType]"

  # GRID
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $file "wire\t$name\t[[$sbox getTechLayer] getName]\t[rect $sbox]"
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set cuts 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      puts $file "via\t$name\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]\t$cuts\t[rect $sbox]"
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          puts $file "wire\t$name\t[[$box getTechLayer] getName]\t[rect $box]"
        }
      }
    }
  }

  # CELL AND MACRO PINS
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $file "pin\t$name\t[$layer getName]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }
}
close $file
