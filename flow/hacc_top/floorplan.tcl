# Outline of hacc_top around one row of four partitions

# The flow sources its hooks inside a procedure, so the outline is linked to
# global variables for the procedures below and in the other hooks.
global site_width row_height core_margin south_strip north_strip channel_width
global aspect_ratio m5_pitch slice_master slice_width slice_height slice_y core_top
global die_height side_column die_width dbu queue_band
global bump_pitch bump_origin_x bump_origin_y

# Sizes are in um and fall on the site grid (0.054 by 0.27).
#
# North strip: its height is set by the wires that run east to west along
# it, not by its cells. Global routes of the placed top counted 1,100 to
# 1,350 horizontal wires across the strip at every cut near the middle of
# the die. They are the crossbar's slots to every queue (about 230), the
# queues' own wiring (130), the streams from the partitions' pins to the
# drain merge and the spill buffer (about 200), the spill banks' ports
# (about 120), and the wiring of configuration, ingress, hash and drain.
# M2, M4 and M6 give about 42 tracks per um there after the router's
# reserve, the cell rails and the supply straps. A 27 um strip overflowed
# by 15,500 tracks and a 44.55 um strip by about 1,000 once the clock tree
# and its hold buffers were in; at 54 um the strip was near 70% before the
# tree. The cut count does not depend on the die's width, so the strip
# keeps 54 um: a queue band of 24.3 um above the partitions and an upper
# band of 29.7 um, in proportion to the overflow that each band showed.
# The spill banks (42 um tall) stand at its west and east ends, where few
# of those wires pass.
#
# South strip: the TAP, phase generator, clock muxes, reset synchronizers
# and MBIST sequencer are only about 80 um2. The strip keeps the plan's 8 um
# (30 rows), which leaves the test ports, the scan ports of the partitions
# and the hold buffers of the shift paths room along the south edge.
#
# Side columns: the die height is the partition (85.59 um) plus both
# strips and the core margins, about 152 um, and an outline of 2.5:1 then
# leaves about 22 um for each column beside the row of partitions. A column
# holds one stage of the through-bus, 544 scan flops with their inverters
# and hold buffers (about 420 um2 once placed), in a fence of 8.1 um (9.18
# for the first stage's launch inverters) along the die's edge, beside the
# bus's pins.
#
# Channels: the largest width under 12 um that makes the distance from one
# partition to the next a whole number of M5 pitches (0.048 um). With the
# first partition on the M5 pitch too, every pin on the partitions' north
# and south edges lands on a track of the top; the router found no access
# point for 807 of them when the pitch was off the grid.
set site_width 0.054
set row_height 0.27
set core_margin 2.16
set south_strip 8.10
set north_strip 54.0
set queue_band 24.3
set aspect_ratio 2.5

# partition abstract, from the database or else from the LEF named on the
# command line
if {[info commands ord::get_db] ne ""} {
  set slice_master [[ord::get_db] findMaster hacc_slice]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
  set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
} else {
  set lef [open [lindex $::argv 0]]
  set in_slice 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+hacc_slice\s*$} $line]} {
      set in_slice 1
    } elseif {$in_slice && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> slice_width slice_height]} {
      break
    }
  }
  close $lef
}

# channel
set m5_pitch 0.048
set channel_width [expr {$m5_pitch * floor(($slice_width + 12.0) / $m5_pitch + 1e-6) - $slice_width}]
if {$channel_width >= 12.0 - 1e-6} {
  set channel_width [expr {$channel_width - $m5_pitch}]
}

# heights
set slice_y [expr {$core_margin + $south_strip}]
set core_top [expr {$slice_y + $slice_height + $north_strip}]
set core_top [expr {ceil($core_top / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_top + $core_margin}]

# widths, columns rounded up to whole sites
set row_span [expr {4 * $slice_width + 3 * $channel_width}]
set side_column [expr {($aspect_ratio * $die_height - 2 * $core_margin - $row_span) / 2}]
set side_column [expr {ceil($side_column / $site_width - 1e-6) * $site_width}]
set die_width [expr {2 * $core_margin + 2 * $side_column + $row_span}]

# Bumps stand on a 50 um grid, VDD and VSS alternating along rows and
# columns, in eight columns centred on the die and three rows from 25 um.
set bump_pitch 50.0
set bump_origin_x [expr {($die_width - 7 * $bump_pitch) / 2}]
set bump_origin_y 25.0

# partition k from the west
proc slice_x {k} {
  set m5_pitch 0.048
  set first [expr {$m5_pitch * round(($::core_margin + $::side_column) / $m5_pitch)}]
  return [expr {$first + $k * ($::slice_width + $::channel_width)}]
}

if {[info commands ord::get_db] eq ""} {
  puts [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" 0 0 $die_width $die_height \
    $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
}
