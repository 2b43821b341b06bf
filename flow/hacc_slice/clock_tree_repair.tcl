# Banks back on the clock tree, then timing repair against the built tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bank branches
#
# The banks hang on branches of their own that leave the clock port beside
# the tree's first buffer, one buffer for each column of two banks. Each
# bank port has its own clock gate, which sits beside the bank's clock pins
# and hangs straight on its column's branch, so a bank is clocked three
# stages from the port, a little ahead of the flops that feed it, and its
# 50 ps hold time needs no buffers at its inputs. A single branch for all
# sixteen gates, spread over four columns, was loaded with 60 fF and
# clocked the banks 90 ps after the flops, which the read path then lost.
# A clock pin loads its gate with 25 fF, fifty times a flop's, so the gates
# are sized up.
if {![info exists ::bank_clock_pins] || [llength $::bank_clock_pins] == 0} {
  utl::error FLW 913 "no bank clock gates were taken off before the tree"
}
set trunk [[$block findBTerm clk] getNet]

proc place_beside {inst x y} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  $inst setLocation [expr {int($x)}] [expr {int($y) - int($y) % $row_height}]
  $inst setPlacementStatus PLACED
}

set branch_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set bank_gate_master [$db findMaster ICGx5_ASAP7_75t_R]

# gates beside their bank's pins, 1.5 um into the core, by column
set columns [dict create]
foreach entry $::bank_clock_pins {
  lassign $entry inst_name gate_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  $gate swapMaster $bank_gate_master
  set box [[$inst findITerm rclk] getBBox]
  set offset [expr {int(1.5 * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [$bank_gate_master getWidth]}]
  }
  place_beside $gate $x [$box yCenter]
  dict lappend columns $x [list $gate $x [$box yCenter]]
}

set column_index 0
dict for {x gates} $columns {
  set name "bank_clock_branch_$column_index"
  set branch [odb::dbInst_create $block $branch_buffer_master $name]
  set branch_net [odb::dbNet_create $block "bank_clock_$column_index"]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $trunk
  [$branch findITerm Y] connect $branch_net
  set sum_y 0
  foreach gate $gates {
    [[lindex $gate 0] findITerm CLK] connect $branch_net
    incr sum_y [lindex $gate 2]
  }
  place_beside $branch $x [expr {$sum_y / [llength $gates]}]
  incr column_index
}
utl::info FLW 915 "[llength $::bank_clock_pins] bank clock gates hung on [$trunk getName] over $column_index branches"
detailed_placement

# Port delays now count from the registers' mean arrival, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# repair and legalization
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
