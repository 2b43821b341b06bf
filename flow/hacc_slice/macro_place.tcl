# Table banks in two columns of four, pins facing the compare logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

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

# The register file has all its pins on the west edge, on M4. The west column
# is mirrored so that both columns face the middle. Each bank sits on a
# multiple of the M4 pitch (0.048 um), which puts every pin on a track.
set bank_width 8.36
set bank_height 33.6
set column_bottom [expr {0.048 * ceil($core_bottom / 0.048)}]
set west_x $core_left
set east_x [expr {$core_right - $bank_width}]

# banks 0 to 3 in the west column and 4 to 7 in the east, from the north down
for {set slot 0} {$slot < 8} {incr slot} {
  set name [lindex $banks $slot 0]
  set row [expr {3 - $slot % 4}]
  set y [expr {$column_bottom + $row * $bank_height}]
  if {$slot < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
  [lindex $banks $slot 1] setPlacementStatus FIRM
}

# Hold buffers for the bank inputs are added after the clock tree, beside the
# pins. A band of half density along each pin edge keeps room for them. It
# starts one um past the row ends, clear of the end caps.
set column_top [expr {$column_bottom + 4 * $bank_height}]
set band_start [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]
set band 3.0
set west_band [expr {$west_x + $bank_width + $band_start}]
set east_band [expr {$east_x - $band_start}]
create_blockage -region [list $west_band $column_bottom [expr {$west_band + $band}] $column_top] \
  -max_density 50
create_blockage -region [list [expr {$east_band - $band}] $column_bottom $east_band $column_top] \
  -max_density 50
