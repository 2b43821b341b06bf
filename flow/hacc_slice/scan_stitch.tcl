# Scan chains stitched by location
#
# The die is cut into eight stripes from west to east with equal numbers of
# scan flops, one chain each, in the order of the scan pins on the south edge.
# A chain climbs the west half of its stripe and comes back down the east
# half, so both of its ends lie near the south edge. SDFH has only QN, so
# every flop inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the pins are placed, so a plain placement is enough for the order
global_placement -density $::env(PLACE_DENSITY)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
set flops [lsort -real -index 1 $flops]
set chain_count 8
set total [llength $flops]

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    $output connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance; shift order from scan_in to scan_out, every flop inverting"

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count}]
  set stripe [lrange $flops $first [expr {$last - 1}]]
  set first $last

  set half [expr {[llength $stripe] / 2}]
  set up [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
  set order [concat $up $down]

  # a flop whose output already drives a port does not end a chain
  set tail [llength $order]
  while {[drives_port [lindex $order [incr tail -1] 0]]} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  puts $report "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # The RTL ties each scan output low. The tie cell goes, and the port takes
  # the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
  }
  $port connect $previous
  utl::info FLW 904 "scan chain $chain: [llength $order] flops"
}
close $report
