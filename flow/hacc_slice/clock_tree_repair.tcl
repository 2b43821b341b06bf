# Banks back on the clock tree, then timing repair against the built tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bank branch
#
# The banks hang on a branch of their own that leaves the trunk right behind
# the tree's first buffer, with one buffer at each bank's clock pins. The
# branch has three stages where the flops have six, so the banks are clocked
# a little ahead of the flops that feed them and their 50 ps hold time needs
# no buffers at their inputs. A long bare wire from the trunk to the pins
# would be slower than the whole tree, and would load the trunk. The two
# clock pins of a bank load its buffer with 50 fF, a hundred times a flop's,
# so that buffer is a large one.
if {![info exists ::bank_clock_pins] || [llength $::bank_clock_pins] == 0} {
  utl::error FLW 913 "no bank clock pins were taken off before the tree"
}

set first_buffer {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend first_buffer [$iterm getInst]
  }
}
if {[llength $first_buffer] != 1 || ![string match BUF* [[[lindex $first_buffer 0] getMaster] getName]]} {
  utl::error FLW 914 "the clock port does not drive a single tree buffer"
}
foreach iterm [[lindex $first_buffer 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk [$iterm getNet]
  }
}

proc place_beside {inst x y} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  $inst setLocation [expr {int($x)}] [expr {int($y) - int($y) % $row_height}]
  $inst setPlacementStatus PLACED
}

# pins of each bank, with the point where its buffer goes, 1.5 um into the core
set banks {}
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin
  dict lappend banks $inst_name $pin
}
set branch_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set bank_buffer_master [$db findMaster BUFx16f_ASAP7_75t_R]

set sum_x 0
set sum_y 0
set sites {}
dict for {inst_name pins} $banks {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set offset [expr {int(1.5 * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [$bank_buffer_master getWidth]}]
  }
  lappend sites [list $inst_name $x [$box yCenter]]
  incr sum_x $x
  incr sum_y [$box yCenter]
}

set branch [odb::dbInst_create $block $branch_buffer_master bank_clock_branch]
set branch_net [odb::dbNet_create $block bank_clock]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $trunk
[$branch findITerm Y] connect $branch_net
place_beside $branch [expr {$sum_x / [llength $sites]}] [expr {$sum_y / [llength $sites]}]

set index 0
foreach site [lsort -dictionary -index 0 $sites] {
  lassign $site inst_name x y
  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  foreach pin [dict get $banks $inst_name] {
    [[$block findInst $inst_name] findITerm $pin] connect $net
  }
  place_beside $buffer $x $y
  incr index
}
utl::info FLW 915 "banks hung on [$trunk getName] over bank_clock_branch and $index bank buffers"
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
