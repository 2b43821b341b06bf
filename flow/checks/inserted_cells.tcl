# Names that the layout flow gives the cells it inserts

# A standard cell with one signal input and one signal output can only be a
# buffer, an inverter or a delay cell, so no Liberty is needed to find them.
proc is_buffer_master {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc leaf_name {name} {
  regexp {([^/]*)$} $name -> leaf
  return $leaf
}

# Prefixes of the repair steps, grouped as in the stock flow's picture of
# the resizer's cells. The buffers of the electrical repair (slew, load,
# fanout, wire length) count with the setup repair. The setup repair also
# rebuilds cones of logic under the name remap. The tree builder buffers
# the select of each copy that it makes of a clock mux or gate
# (clkgate_enable), and those count with the clock tree, as do the delay
# cells in front of the partitions' phases (phase_delay_). The top's repair
# on the routed database names the buffers that it puts after a weak
# driver eco_slew, and they count with the electrical repair.
set ::inserted_prefixes {
  clkgate_enable clock
  input        port
  output       port
  hold         hold
  rebuffer     setup
  split        setup
  clone        setup
  remap        setup
  repeater     setup
  fanout       setup
  load_slew    setup
  max_cap      setup
  max_length   setup
  wire         setup
  eco_slew     setup
}

# Origin of an inserted cell from its name: {cause prefix}, or {} for a name
# that the flow does not make
proc inserted_origin {name} {
  set leaf [leaf_name $name]
  if {[regexp {^feat_repeater_[0-9]+_[0-9]+$} $leaf]} {
    return {through_bus feat_repeater}
  }
  if {[regexp {^feat_launch_[0-9]+$} $leaf]} {
    return {through_bus feat_launch}
  }
  if {[regexp {^(slot|stream)_repeater_[0-9]+$} $leaf -> kind]} {
    return [list strip ${kind}_repeater]
  }
  if {[regexp {^scan_en_(leaf|node)_[0-9]+$} $leaf -> kind]} {
    return [list scan_en scan_en_$kind]
  }
  if {[regexp {^clkbuf_} $leaf]} {
    return {clock clkbuf}
  }
  if {[regexp {^phase_delay_[0-9]+_[0-9]+$} $leaf]} {
    return {clock phase_delay}
  }
  if {$leaf eq "phase_feed_top"} {
    return {clock phase_feed}
  }
  if {[regexp {^([a-z_]+?)[0-9]+$} $leaf -> prefix] && [dict exists $::inserted_prefixes $prefix]} {
    return [list [dict get $::inserted_prefixes $prefix] $prefix]
  }
  return {}
}

proc is_hold_cell {inst} {
  return [expr {[lindex [inserted_origin [$inst getName]] 0] eq "hold"}]
}
