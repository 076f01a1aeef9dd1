# A synthesized netlist is linked against the views that the flow reads.
if {[string match *.v $::env(DATABASE)]} {
  foreach script [glob flow/lib/*.tcl] {
    source $script
  }
  source flow/$::env(DESIGN)/setup.tcl
  read_views slow
  read_verilog $::env(DATABASE)
  link_design $::env(DESIGN)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]

proc clean {name} {
  return [string map {\\ {}} $name]
}

# One line per instance, pin and port, with tab-separated fields:
#   inst NAME MASTER block|cell
#   pin INSTANCE PIN DIRECTION NET
#   port NAME DIRECTION NET
set file [open $::env(OUT) w]
puts $file "design\t[$block getName]"
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL"} {
    puts $file "port\t[clean [$port getName]]\t[$port getIoType]\t[clean [$net getName]]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set name [clean [$inst getName]]
  puts $file "inst\t$name\t[$master getName]\t$kind"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "pin\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[clean [$net getName]]"
  }
}
close $file
