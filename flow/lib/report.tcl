proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_json {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

# Area of a union of rectangles {llx lly urx ury}, by coordinate compression.
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach r $rects {
        if {[lindex $r 0] <= $x0 && [lindex $r 2] >= $x1 && [lindex $r 1] <= $y0 && [lindex $r 3] >= $y1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {rect box} {
  lassign $rect llx lly urx ury
  set llx [expr {max($llx, [$box xMin])}]
  set lly [expr {max($lly, [$box yMin])}]
  set urx [expr {min($urx, [$box xMax])}]
  set ury [expr {min($ury, [$box yMax])}]
  if {$urx <= $llx || $ury <= $lly} {
    return {}
  }
  return [list $llx $lly $urx $ury]
}

# Next element of a scan chain on a net, searched through repair buffers.
proc scan_hop {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_in* $pin] && [[[$iterm getInst] getMaster] isBlock])} {
        return [list pin $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return {}
}

proc trace_chain {bterm} {
  set net [$bterm getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [scan_hop $net] kind hop
    if {$kind eq "port"} {
      return [list $length $hop $last]
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$hop getInst]
    set last [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$hop getMTerm] getName] -> bit
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      incr length
      set net [[$inst findITerm Q] getNet]
    }
  }
  return [list $length "" $last]
}

proc write_floorplan_report {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set cells 0
  set macro_rects {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend macros "{\"name\": [json_string [$inst getName]], \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"box\": [box_json $box]}"
      continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }

  set blocked $macro_rects
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages "{\"box\": [box_json $box], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
    if {![$blockage isSoft]} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked [lmap rect $blocked {clip $rect $core}]
  set blocked [lsearch -all -inline -not -exact $blocked {}]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set placeable [expr {$core_area - [union_area $blocked]}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "{\"name\": \"[$bterm getName]\", \"layer\": \"[[$box getTechLayer] getName]\", \"box\": [box_json $box]}"
      }
    }
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lassign [trace_chain $bterm] length end last
      set sync false
      set inst [$block findInst $last]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [is_synchronizer_first_stage $inst]} {
        set sync true
      }
      lappend chains "{\"in\": \"[$bterm getName]\", \"out\": \"$end\", \"flops\": $length, \"last\": [json_string $last], \"last_is_sync_first_stage\": $sync}"
    }
  }

  set file [open $path w]
  puts $file "{"
  puts $file "  \"design\": \"[$block getName]\","
  puts $file "  \"die\": [box_json [$block getDieArea]],"
  puts $file "  \"core\": [box_json $core],"
  puts $file "  \"cells\": $cells,"
  puts $file "  \"cell_area_um2\": [format %.1f [expr {$cell_area / $dbu2}]],"
  puts $file "  \"placeable_area_um2\": [format %.1f [expr {$placeable / $dbu2}]],"
  puts $file "  \"utilization_pct\": [format %.2f [expr {100.0 * $cell_area / $placeable}]],"
  puts $file "  \"signal_layers\": \"$::signal_layers\","
  puts $file "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $file "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \],"
  puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
  puts $file "  \"chains\": \[\n    [join $chains ",\n    "]\n  \]"
  puts $file "}"
  close $file
}

proc report_slow_timing {path} {
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $path
  report_checks -scenes slow -path_delay max -format end -endpoint_path_count 1 -group_path_count 40 >> $path
  report_tns -max -digits 3 >> $path
  report_wns -max -digits 3 >> $path
  report_design_area >> $path
}

proc report_stage_timing {path} {
  report_slow_timing $path
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $path
  report_tns -min -digits 3 >> $path
  report_wns -min -digits 3 >> $path
  report_clock_skew -setup -digits 3 >> $path
  report_clock_skew -hold -digits 3 >> $path
  report_clock_latency -digits 3 >> $path
}
