# Scan chains of the top's domain, stitched by location after global placement

set block [ord::get_db_block]
set chain_count $::env(TOP_SCAN_CHAINS)

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 8 "only $flop_count scan flops for $chain_count chains"
}

# Chain ports in order from west to east. Chain k takes the k-th slice of
# the flops from the west, so every chain has the same length within one.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set pin [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]
  lappend chains [list $k [[$pin getBBox] xMin]]
}
set chains [lsort -integer -index 1 $chains]
set flops [lsort -integer -index 1 $flops]

# Within its slice a chain runs north along the western half and back south
# along the eastern half, row by row and alternating in x, so it starts and
# ends near its ports on the south edge.
proc serpentine {flops ascending} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 2] $flop
  }
  set order {}
  set flip 0
  foreach y [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set row [lsort -integer [expr {$flip ? "-decreasing" : "-increasing"}] -index 1 [dict get $rows $y]]
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# hacc_top scan chains of the top's domain, scan_in to scan_out, one cell a line"
puts $chain_file "# every cell is an SDFH, whose QN inverts the bit that it shifts"
set start 0
foreach entry $chains {
  set k [lindex $entry 0]
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set middle [lindex [lsort -integer [lmap flop $members {lindex $flop 1}]] [expr {$length / 2}]]
  set west_half {}
  set east_half {}
  foreach flop $members {
    if {[lindex $flop 1] < $middle} {
      lappend west_half $flop
    } else {
      lappend east_half $flop
    }
  }
  set order [concat [serpentine $west_half 1] [serpentine $east_half 0]]

  # scan_in drives the first flop, each QN the next SI
  set scan_in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set previous_net $scan_in_net
  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] $length"
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${k}_[$inst getName]"]
    }
    set previous_net [$output getNet]
    puts $chain_file "  [$inst getName]"
  }

  # The RTL ties scan_out low. The tie cell goes, and the port joins the
  # last flop's output.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied_net [$scan_out getNet]
  foreach iterm [$tied_net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 10 "scan_out\[$k\] has a load inside the design"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out connect $previous_net
  odb::dbNet_destroy $tied_net
}
close $chain_file
utl::info FLW 9 "$flop_count scan flops stitched into $chain_count chains"
