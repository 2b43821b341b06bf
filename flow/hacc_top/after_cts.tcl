# After the clock tree: fences back, then timing repair

source [file join [file dirname [info script]] fences.tcl]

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

# Hold repair may use the kit's delay cells, which the platform keeps from
# every other step. Each of the 800 inputs of the through-bus and postings
# needs 40 to 55 ps, and in buffers alone the repair came to 5,400 cells.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
  */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
set_dont_use $delay_cells

adopt_fenced_cells [$block getInsts]
detailed_placement
check_placement
