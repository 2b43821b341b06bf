# Mode constraints of a level read from its hand-off folder, on the netlist
# and the extracted wires of the slow corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_slow.spef

# Outputs left open, such as the carry of some adders, have no wire and so no
# parasitics. Every other driver must have them.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
set open 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || $net eq "NULL"} {
    incr open
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "unannotated driver $name"
    incr missing
  } else {
    incr open
  }
}
puts "parasitics: $missing drivers without, $open open outputs"

set ::clock_tree_built 1
read_sdc $folder/${level}_$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
puts "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

if {$missing} {
  exit 1
}
