# Supply sources for sign-off, where the M9 straps pass under each bump

# The bumps stand on a 50 um grid from (25, 25) um, VDD and VSS alternating
# along rows and columns. A pad is taken as 16 um wide until the package
# drawing gives it. Bumps whose pad would overhang the die are left out.
set bump_pitch 50.0
set bump_origin 25.0
set pad_width 16.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# M9 strap centres of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps($net_name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net_name) [lsort -real -unique $straps($net_name)]
}

set columns [expr {int(([$die xMax] / double($dbu) - $bump_origin - $pad_width / 2) / $bump_pitch) + 1}]
set rows [expr {int(([$die yMax] / double($dbu) - $bump_origin - $pad_width / 2) / $bump_pitch) + 1}]
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_origin + $column * $bump_pitch}]
    set y [expr {$bump_origin + $row * $bump_pitch}]
    foreach strap $straps($net_name) {
      if {abs($strap - $x) <= $pad_width / 2} {
        lappend points($net_name) [format {["M9", %.3f, %.1f]} $strap $y]
      }
    }
  }
}

set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $sources "# supply sources of hacc_top: [expr {$rows * $columns}] bumps, $pad_width um pads"
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $sources "  $point,"
  }
  puts $sources "\]"
}
close $sources
utl::info FLW 13 "[llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points under $rows x $columns bumps"
