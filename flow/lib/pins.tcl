proc free_tracks {layer edge from to skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set half [expr {double([$tech_layer getWidth]) / $dbu / 2.0 + double([$tech_layer getSpacing]) / $dbu}]
  set tracks {}
  foreach track [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}] {
    set along [expr {double($track) / $dbu}]
    if {$along < $from || $along > $to} {
      continue
    }
    set clear 1
    foreach interval $skip {
      if {$along > [lindex $interval 0] - $half && $along < [lindex $interval 1] + $half} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $along
    }
  }
  return $tracks
}

# Spread pins evenly over the free tracks of one edge between two offsets,
# taking the layers in turn. Offsets run along the edge from the die's lower
# left corner, and skip lists intervals to keep clear.
proc place_pin_row {names edge from to layers {skip {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layer_count [llength $layers]
  for {set slot 0} {$slot < $layer_count} {incr slot} {
    set layer [lindex $layers $slot]
    set group {}
    for {set index $slot} {$index < [llength $names]} {incr index $layer_count} {
      lappend group [lindex $names $index]
    }
    if {[llength $group] == 0} {
      continue
    }
    set tracks [free_tracks $layer $edge $from $to $skip]
    if {[llength $tracks] < 2 * [llength $group]} {
      utl::error FLW 30 "[llength $group] pins need twice as many free $layer tracks on the $edge edge between $from and $to, found [llength $tracks]"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set depth [expr {max(2.0 * $width, 1.0)}]
    set step [expr {double([llength $tracks]) / [llength $group]}]
    set position [expr {$step * ($slot + 0.5) / $layer_count}]
    foreach name $group {
      set along [lindex $tracks [expr {int($position)}]]
      switch $edge {
        bottom {set location [list $along 0]; set size [list $width $depth]}
        top {set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width $depth]}
        left {set location [list 0 $along]; set size [list $depth $width]}
        right {set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list $depth $width]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $step}]
    }
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# MACRO PIN BUFFERS
# Each signal pin of the named macros gets a buffer of its own, placed a few
# microns in front of the pin: an output then drives one short wire, and an
# input sees the slew of a cell beside it rather than that of a distant
# driver. Pins held by tie cells or driven from ports are left alone. The
# short net between buffer and pin is marked dont_touch, because setup repair
# would otherwise take the buffer out again where it lies on a critical path.
# A dont_touch buffer would also stop the design repair from buffering the
# net that drives it (RSZ-3006).
proc buffer_macro_pins {masters cell distance skip_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round($distance * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set skipped 0
      foreach pattern $skip_pins {
        if {[string match $pattern $pin]} {
          set skipped 1
        }
      }
      set driver [$net getFirstOutput]
      if {$skipped || $driver eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }

      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      set name macro_pin_buffer_$count
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set sta_pin [sta::find_pin [$inst getName]/$pin]
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $sta_pin] -location $location \
          -buffer_name $name -net_name ${name}_net
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
      } else {
        insert_buffer -buffer_cell $cell -net [$net getName] -location $location -buffer_name $name -net_name ${name}_net
        set buffer ""
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            set buffer [$load getInst]
          }
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
        utl::error FLW 91 "no buffer found at [$inst getName]/$pin after insertion"
      }
      [$iterm getNet] setDoNotTouch 1
      incr count
    }
  }
  utl::info FLW 90 "$count macro pins buffered"
}

