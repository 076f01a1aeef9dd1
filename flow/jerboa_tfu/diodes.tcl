# DIODES AT THE PARTITIONS
# The partition's abstract carries no antenna values, so a net across its edge
# can break the antenna rule in the GDS while check_antennas passes. Every
# partition input gets a diode beside its pin, and every gate that a partition
# output drives gets one beside its input.
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $master "partition_diode_[incr ::diode_count]"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::diode_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        place_diode $net $x $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 60 "$::diode_count diodes at partition pins"
global_connect
detailed_placement
