# Before the clock tree: soft blockages and fences off

set block [ord::get_db_block]

# The soft blockages only steer global placement away from the channels and
# the side columns.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The tree builder pulls each new buffer into a fence of its sinks, so the
# trunk of clk ended at the die's west edge with 550 ps of skew. The fences
# are kept here and drawn again once the tree stands (after_cts.tcl).
set ::top_fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members [lmap inst [$region getRegionInsts] {$inst getName}]
  lappend ::top_fences [list [$region getName] $boxes $members]
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 16 "[llength $::top_fences] fences lifted for the clock tree"

# Spill banks off the clock net
#
# The tree builder would give the spill banks a macro tree of their own.
# They join the register tree once it stands (after_cts.tcl), a little
# ahead of the registers that feed them.
set ::spill_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 18 "[$inst getName]/clk is on no net"
  }
  lappend ::spill_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 19 "[llength $::spill_clock_pins] spill bank clock pins taken off the clock net"

# Shift phases
#
# The top's domain takes phase 0 through its tree of about 5,600 registers,
# and each partition its phase through the partition's own shorter tree,
# so phase 0 reached its last flop up to 500 ps after its edge at SS while
# phase 1 reached its first about 440 ps after, and their gap came to
# 1.53 ns of the 2 ns. Three delay cells in front of each partition's clock
# mux (about 75 ps each at SS and 35 at FF) move phases 1 to 4 later
# together, which widens the gap from phase 0 to 1 and narrows the one
# from phase 4 back to phase 0 by as much. The cells only carry the phases,
# so the core clock does not see them.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set k 0} {$k < 4} {incr k} {
  set mux [$block findInst u_test/u_clk_mux_slice$k/u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 24 "clock mux u_test/u_clk_mux_slice$k/u_mux not found"
  }
  set phase_pin [$mux findITerm B1]
  set net [$phase_pin getNet]
  lassign [$mux getLocation] x y
  $phase_pin disconnect
  for {set stage 0} {$stage < 3} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master "phase_delay_${k}_$stage"]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "phase_delayed_${k}_$stage"]
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  $phase_pin connect $net
}
utl::info FLW 25 "three delay cells in front of each partition's phase"

# Registers behind one clock gate
#
# Timing-driven placement can pull single registers of a gated group far
# from the rest: two of the ingress's 224 slot registers sat 110 um east,
# by the hash logic that reads them. The tree builder then gave that gate a
# subtree a level deeper and 43 um away from it, whose registers came 90 ps
# later than the ungated ones and broke the port skew limit. Where at most
# one register in twenty lies more than 40 um from the median of its gate's
# registers, such a register goes back to that median; detailed placement
# legalizes it, and the repair after the tree mends its data paths. Groups
# with more of them (the hash units', the crossbar's, the configuration
# rows') span the strip by design and stay as placed.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] < 3} {
    continue
  }
  set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
  set middle [expr {[llength $registers] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set far {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $reach} {
      lappend far $inst
    }
  }
  if {[llength $far] * 20 > [llength $registers]} {
    continue
  }
  foreach inst $far {
    $inst setLocation $median_x $median_y
    incr moved
  }
}
utl::info FLW 17 "$moved registers moved back to the other registers of their clock gate"
detailed_placement
