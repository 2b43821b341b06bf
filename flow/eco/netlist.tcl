# Names and drivers in a flat netlist, shared by the ECO's scripts

# a register by its RTL name, without the suffix that synthesis adds
proc register_name {name} {
  regsub {\$_[A-Za-z0-9_]+_$} $name {} name
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
