# Repair of the last hold and slew misses on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
read_db $::env(TOP_ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# The repair after global routing aims just below zero on estimated wires.
# Extracted, a few ends came out under the margin that the layout keeps at
# sign-off (hold +2.5 ps, one slew pin 12 ps over), so they are repaired
# here on the extracted wires of the routed database.
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  read_sdc $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -violators
}
extract_and_time

# Only the cells that the repair adds or resizes may move, and only their
# nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew: each buffer or inverter that drives a pin over the limit takes the
# next stronger cell of its kind, and a logic cell gets a buffer beside it. A repair of the whole design here took
# 1,700 buffers for long wires that met the limit, and the router could not
# place their wires (6,000 faults).
set stronger {
  BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R
  INVx3_ASAP7_75t_R INVx5_ASAP7_75t_R INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L INVx3_ASAP7_75t_L INVx5_ASAP7_75t_L
}
set limit [expr {$::env(TOP_ECO_SLEW_LIMIT) * (1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}]
set resized 0
set worst 0.0
foreach pin [get_pins -hierarchical */A] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    utl::error FLW 43 "no slew at [get_full_name $pin]"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} {
    continue
  }
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set drivers {}
  foreach iterm [[[$load findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] == 0} {
    utl::warn FLW 44 "slew [format %.1f $slew] ps at [get_full_name $pin], driven by no cell"
  }
  foreach driver $drivers {
    set kept [$driver isDoNotTouch]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept} {
      utl::warn FLW 46 "slew [format %.1f $slew] ps at [get_full_name $pin], driven by [$driver getName], which is kept as built"
      continue
    }
    set inst [get_cells [$driver getName]]
    set master [get_property $inst ref_name]
    if {![dict exists $stronger $master]} {
      # a logic cell: a buffer beside it drives the wire
      set out_net {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set out_net [[$iterm getNet] getName]
        }
      }
      lassign [$driver getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $out_net] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew
      incr resized
      utl::info FLW 45 "slew [format %.1f $slew] ps at [get_full_name $pin]: buffer after [get_full_name $inst] ($master)"
    } else {
      replace_cell $inst [dict get $stronger $master]
      incr resized
      utl::info FLW 41 "slew [format %.1f $slew] ps at [get_full_name $pin]: [get_full_name $inst] $master -> [dict get $stronger $master]"
    }
  }
}
utl::info FLW 42 "ECO: worst input slew [format %.1f $worst] ps; $resized drivers of pins over [format %.1f $limit] ps made stronger or buffered"

set ::env(TOP_HOLD_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)
repair_hold_with_delay_cells

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
adopt_fenced_cells $changed
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 40 "ECO: [llength $changed] cells added or resized, wires of $touched nets taken out"
global_route -end_incremental
# the flow's own settings of its routing step
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 {*}$route_args
extract_and_time
write_db $::env(TOP_ECO_OUTPUT)
