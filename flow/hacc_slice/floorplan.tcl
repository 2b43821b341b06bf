# Outline check and pin placement of hacc_slice

# Outline
#
# The eight banks stand in four columns of two (macro_place.tcl). The banks
# block M1 to M4, so east-west wires pass a column only through the waist
# of 8.1 um between the bank rows or the north strip of 8.1 um above them.
# Two banks and the waist make 75.3 um, and with the north strip the core
# is 309 rows or 83.43 um tall.
#
# One row of eight columns would leave four pin channels of 2 to 4 um, where
# each needs about 6 um of M3 and M5 for two banks' 213 wires.
#
# The width follows from 52% utilization of the core by cells, taps and banks
# together. The routed partition of the earlier outline used 3,051 um2 of
# its core (cells, taps and the eight banks of 8.36 x 33.6 um):
#
#   core area  = 3,051 / 0.51 = 5,982 um2
#   core width = 5,982 / 83.43 = 71.7 um, taken as 1,328 sites (71.712 um)
#   spine      = 71.712 - 4 x 8.36 - 2 x 8.64 = 20.99 um
#
# A margin of 1.08 um (four rows) on every side gives the die, 73.872 x
# 85.59 um (6,323 um2).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: core %.2f x %.2f um, cells %.0f um2, banks %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins
#
# Both edges use M5 tracks (0.012 um plus a multiple of 0.048 um). A pin keeps
# one track clear of each supply strap pair, so that its wire drops into the
# core without a jog.
source [file join [file dirname [info script]] pin_order.tcl]

proc expand_buses {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

proc free_tracks {core_left from to} {
  set pitch $::env(SUPPLY_STRAP_PITCH)
  set first_strap [expr {$core_left + $::env(SUPPLY_STRAP_OFFSET)}]
  set strap_pair 0.312
  set clearance 0.06
  set tracks {}
  set x [expr {0.012 + 0.048 * ceil(($from - 0.012) / 0.048)}]
  while {$x <= $to} {
    set phase [expr {fmod($x - $first_strap + 100 * $pitch, $pitch)}]
    if {$phase > $strap_pair + $clearance && $phase < $pitch - $clearance} {
      lappend tracks $x
    }
    set x [expr {$x + 0.048}]
  }
  return $tracks
}

proc place_edge {pins tracks y} {
  set count [llength $pins]
  set step [expr {([llength $tracks] - 1) / double($count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(round($i * $step))}]]
    place_pin -pin_name [lindex $pins $i] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# signal pins along the whole north edge
place_edge [expand_buses $north_pins] \
  [free_tracks $core_left [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]] [expr {$die_top - 0.12}]

# test pins under the spine, where the chains run
set bank_width 8.36
set side_channel 8.64
set spine_left [expr {$core_left + 2 * $bank_width + $side_channel}]
set spine_right [expr {$core_right - 2 * $bank_width - $side_channel}]
place_edge [expand_buses $south_pins] \
  [free_tracks $core_left [expr {$spine_left + 1.0}] [expr {$spine_right - 1.0}]] 0.12
