# Table banks in four columns of two, each half's pins facing its middle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 901 "expected 8 table banks, found [llength $banks]"
}

# The register file has all its pins on the west edge, on M4. Columns are
# mirrored in turn, so that each half's two columns face its middle, and the
# inner columns stand back to back on the core's centre line. Each bank sits
# on a multiple of the M4 pitch (0.048 um), which puts every pin on a track.
# Slots run from west to east, the north bank of a column first, in the
# order of the select's priority.
set bank_width 8.36
set bank_height 33.6
set waist 8.1
set column_bottom [expr {0.048 * ceil($core_bottom / 0.048)}]
set centre [expr {($core_left + $core_right) / 2.0}]
set side_channel 8.64
set columns [list \
  [list $core_left MY] \
  [list [expr {$core_left + $bank_width + $side_channel}] MY] \
  [list [expr {$core_right - 2 * $bank_width - $side_channel}] R0] \
  [list [expr {$core_right - $bank_width}] R0]]

for {set slot 0} {$slot < 8} {incr slot} {
  lassign [lindex $columns [expr {$slot / 2}]] x orientation
  set y [expr {$column_bottom + (1 - $slot % 2) * ($bank_height + $waist)}]
  place_macro -macro_name [lindex $banks $slot 0] -location [list $x $y] -orientation $orientation
  [lindex $banks $slot 1] setPlacementStatus FIRM
}

# Hold buffers for the bank inputs are added after the clock tree, beside the
# pins. A band of half density along each bank's pin edge keeps room for
# them. It starts one um past the row ends, clear of the end caps, and
# leaves the waist's rows, which carry taps, alone.
set band_start [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]
set band 3.0
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu) + $band_start}]
    create_blockage -region [list $edge $y0 [expr {$edge + $band}] $y1] -max_density 50
  } else {
    set edge [expr {[$box xMin] / double($dbu) - $band_start}]
    create_blockage -region [list [expr {$edge - $band}] $y0 $edge $y1] -max_density 50
  }
}


# Deep-line flags
#
# The flags (128 flops and their read select) serve only the read enables
# of the last three banks. Left to the placer they went to the north-east
# of the spine, pushed the probe's logic west and crowded the waist's
# crossing of the west inner column (131% at global route, 334 faults
# after detailed routing). They are held in the south of the spine, which
# the other logic leaves nearly empty, between the hold-buffer bands.
set deep_cells {}
foreach inst [$block getInsts] {
  if {[string match u_table/u_deep_lines/* [$inst getName]]} {
    lappend deep_cells $inst
  }
}
if {[llength $deep_cells] == 0} {
  utl::error FLW 905 "no cells of the deep-line flags found"
}
set spine_west [expr {[lindex $columns 1 0] + $bank_width + $band_start}]
set spine_east [expr {[lindex $columns 2 0] - $band_start}]
set deep_top [expr {$column_bottom + 24.0}]
set region [odb::dbRegion_create $block deep_lines]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($spine_west * $dbu)}] [expr {round($column_bottom * $dbu)}] \
  [expr {round($spine_east * $dbu)}] [expr {round($deep_top * $dbu)}]
foreach inst $deep_cells {
  $region addInst $inst
}
utl::info FLW 906 [format "deep-line flags: %d cells in %.1f to %.1f um by %.1f to %.1f um" \
  [llength $deep_cells] $spine_west $spine_east $column_bottom $deep_top]
