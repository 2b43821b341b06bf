# After the clock tree: fences back, then timing repair

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

set block [ord::get_db_block]
foreach fence $::top_fences {
  lassign $fence name boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $region addInst $inst
    }
  }
}
adopt_fenced_cells [$block getInsts]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -verbose

repair_hold_with_delay_cells

adopt_fenced_cells [$block getInsts]
detailed_placement
check_placement
