# Outline check and pin placement of hacc_slice

# Outline
#
# The bank columns set the height. Four banks of 33.6 um stand on the south
# core edge (134.4 um), and a north strip of 20 rows (5.4 um) above them holds
# the port registers, so the core is 518 rows or 139.86 um tall.
#
# The width follows from 52% utilization of the core by cells, taps and banks
# together, counted on the final netlist. From the first synthesis:
#
#   standard cells after synthesis                      605 um2
#   scan swap, 619 flops at 0.073 um2 each               45 um2
#   port buffers, tie cells and repair at placement      80 um2
#   clock tree and hold buffers, about 10%               70 um2
#   taps                                                 31 um2
#   eight banks of 8.36 x 33.6 um                     2,247 um2
#   total                                             3,078 um2
#
#   core area  = 3,078 / 0.52 = 5,919 um2
#   core width = 5,919 / 139.86 = 42.3 um, taken as 780 sites (42.12 um)
#
# A margin of 1.08 um (four rows) on every side gives the die, 44.28 x 142.02
# um. The first cut of 69 um assumed 21,000 cells, where the partition has
# about 4,300 after synthesis.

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

# test pins between the bank columns, where the chains run
set bank_width 8.36
place_edge [expand_buses $south_pins] \
  [free_tracks $core_left [expr {$core_left + $bank_width + 4.0}] [expr {$core_right - $bank_width - 4.0}]] 0.12
