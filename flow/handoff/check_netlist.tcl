# Netlist of a level linked against the abstracts of its cells and blocks

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
set block [ord::get_db_block]

# instances by class of master, blocks by name
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
  } else {
    dict incr counts [$master getType]
  }
}
dict for {name count} $counts {
  puts [format "instances %-20s %7d" $name $count]
}

# ports, for the comparison with the LEF and Liberty views
set stream [open $::env(HANDOFF_PORTS) w]
foreach port [$block getBTerms] {
  puts $stream "[$port getName] [string tolower [$port getIoType]]"
}
close $stream
puts "ports [llength [$block getBTerms]]"
