# Clock muxes next to the clk pins that they drive

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]

proc place_mux {name x y} {
  set block [ord::get_db_block]
  foreach cell {u_mux u_select_inv} {
    set inst [$block findInst "u_test/$name/$cell"]
    if {$inst eq "NULL"} {
      utl::error FLW 15 "clock mux cell u_test/$name/$cell not found"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# partitions' muxes on the lowest row of their queue band
set clk_box [[$slice_master findMTerm clk] getBBox]
set slice_clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
for {set k 0} {$k < 4} {incr k} {
  place_mux u_clk_mux_slice$k [expr {[slice_x $k] + $slice_clk_x}] [expr {$slice_y + $slice_height}]
}

# top's mux on the highest row, under the port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
place_mux u_clk_mux_top $port_x [expr {$core_top - $row_height}]
