# Worst setup and hold slack through every port, and of the whole level

proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

proc write_port_slacks {path} {
  set stream [open $path w]
  puts $stream "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
  puts $stream "level [slack_figure [worst_slack -max]] [slack_figure [worst_slack -min]]"
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $stream "$port [slack_figure [get_property $object slack_max]] [slack_figure [get_property $object slack_min]]"
  }
  close $stream
}
