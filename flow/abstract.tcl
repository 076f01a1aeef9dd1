foreach script [glob flow/lib/*.tcl] {
  source $script
}
source flow/parasitics.tcl
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/setup.tcl
# After the level's settings, whose loops over the corners (the top's) leave
# a variable of that name behind.
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_views $corner
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

# TIMING MODEL
# The model would count the clock port's driving cell into every arc, so the
# views are written from a copy of the constraints that drives only the data
# inputs. The source latency is zeroed for the same reason.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count == 0} {
  utl::error FLW 50 "no set_driving_cell on all inputs in $::env(SDC)"
}
set view_sdc $build/views_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $view_sdc
if {$stage eq "6_final"} {
  read_spef [corner_spef $build/6_final.spef $corner]
} else {
  set_parasitics
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $build/${top}_$corner.lib

# ABSTRACT
# The partition's TopMetal1 holds only its supply straps, which stand in the
# abstract as pins, so the layer stays open for the top's corridors. The
# obstructions stop short of the pin edge to keep the pins reachable, and the
# abstract is marked mirrorable for the flipped copies. A level that holds
# partitions (the top) routes signals on TopMetal1 and is not mirrored, so its
# abstract stays as written.
set lef $build/$top.lef
if {$corner eq "slow" && [info exists partition_master]} {
  write_abstract_lef -bloat_occupied_layers $lef
} elseif {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set clearance 1.5                     ;# pins reach 1 um into the block
  set text [regsub {(\n\s*SIZE [^\n]*)} $text "\\1\n  SYMMETRY X Y ;"]
  # Only the layers that carry pins open at the pin edge. The partition's own
  # wires on the other layers reach into that band too, and top 15's wires
  # ran there: 15 of the 16 points where a top wire touched a partition's
  # inner shapes were on Metal3 at its pin edge (sign-off's lvs check).
  set pin_layers {}
  set edge_pins {}
  set in_pin 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s} $line]} {
      set in_pin 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_pin 0
    }
    if {$in_pin && [regexp {^\s*LAYER (\S+) ;} $line -> pin_layer] && $pin_layer ni $pin_layers} {
      lappend pin_layers $pin_layer
    }
    if {$in_pin && [regexp {^\s*RECT\s+(\S+) 0 (\S+) \S+ ;} $line -> low high]} {
      dict lappend edge_pins $pin_layer [list $low $high]
    }
  }

  # Inside the band, the partition's own wires run beside its pins, and top
  # 15 and 16 routed beside them there (M2.b 6 and M4.b 3 in top 15's drc,
  # six edge touches in top 16's lvs). In top 17 the kit's Metal table found
  # M2.b and M4.b where a top wire ran on the track beside a pin, one pitch
  # off, inside the band and 0.175 um from the end of the partition's own
  # wire there. The band is obstructed too, but for a window over each pin,
  # the layer's minimum spacing wider on either side, so that only the pin's
  # own track is open.
  proc band_rects {pins low_x high_x clearance spacing} {
    set rects {}
    set from $low_x
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin low high
      if {$low - $spacing > $from} {
        lappend rects [format "     RECT  %.3f 0 %.3f %s ;" $from [expr {$low - $spacing}] $clearance]
      }
      set from [expr {max($from, $high + $spacing)}]
    }
    if {$high_x > $from} {
      lappend rects [format "     RECT  %.3f 0 %.3f %s ;" $from $high_x $clearance]
    }
    return $rects
  }

  set edited {}
  set in_obstruction 0
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
      set layer ""
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$in_obstruction && $layer eq "TopMetal1" && [regexp {^\s*(LAYER|RECT)\s} $line]} {
      continue
    }
    if {$in_obstruction && $layer in $pin_layers && [regexp {^(\s*RECT\s+)(\S+) 0 ((\S+) \S+ ;)$} $line -> head llx tail urx]} {
      set spacing [expr {double([[[ord::get_db_tech] findLayer $layer] getSpacing]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      lappend edited "$head$llx $clearance $tail" {*}[band_rects [expr {[dict exists $edge_pins $layer] ? [dict get $edge_pins $layer] : {}}] $llx $urx $clearance $spacing]
      continue
    }
    lappend edited $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $edited "\n"]
  close $file
}
