# Partitions, spill banks and unit fences of hacc_top

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# partitions, one row west to east in instance order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hacc_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set k 0
foreach entry [lsort -dictionary -index 0 $slices] {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [um [slice_x $k]] [um $slice_y]
  $inst setPlacementStatus FIRM
  incr k
}
if {$k != 4} {
  utl::error FLW 2 "expected four hacc_slice partitions, found $k"
}

# Spill banks stand at the west and east ends of the north strip, flush
# with the core's top edge, above the side columns. Their pins are all on
# one side, so bank 0 is mirrored to face east and bank 1 faces west, both
# towards the drain merge in the middle. Beside the merge, a 42 um macro
# would take about half of the strip's east-west tracks at its cut.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 3 "expected two fakeram_256x64 spill banks, found [llength $banks]"
}
lassign [lsort -dictionary -index 0 $banks] west_bank east_bank
set west_bank [lindex $west_bank 1]
set east_bank [lindex $east_bank 1]
set bank_width [expr {[[$west_bank getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$west_bank getMaster] getHeight] / double($dbu)}]

# The banks' pins are reached on M4 only from its tracks, so the banks go
# as high as they can with their pins on the track grid.
set bank_master [$west_bank getMaster]
set pin_box [[lindex [[lindex [$bank_master getMTerms] 0] getMPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set bank_y [expr {round($core_top * $dbu) - [$bank_master getHeight]}]
set bank_y [expr {$bank_y - (($bank_y + $pin_y - $track_origin) % $track_pitch)}]
set bank_y [expr {double($bank_y) / $dbu}]

set west_bank_x $core_margin
$west_bank setOrient MY
$west_bank setLocation [um $west_bank_x] [um $bank_y]
$west_bank setPlacementStatus FIRM

set east_bank_x [expr {$die_width - $core_margin - $bank_width}]
$east_bank setOrient R0
$east_bank setLocation [um $east_bank_x] [um $bank_y]
$east_bank setPlacementStatus FIRM

# Fences and blockages
#
# Exclusive regions hold the through-bus stages along the west and east
# edges, beside their pins, each slice's queue above its partition, the other units of the
# north strip between the side columns and the test logic in the south
# strip. Cells are found by name, since synthesis keeps the module
# hierarchy, and the two bus stages by their connections. Buffers that later
# steps add join the fence that they stand in (fences.tcl).
#
# Four groups leave the strips that the plan gives them. The reset
# synchronizers join the north strip, near rst_n and nearly all their loads,
# because from the south strip the reset assertion crossed the die twice and
# missed its 1.25 ns bound. The spill buffer and its MBIST engine join it
# too, although the banks stand in the corners: the two arbiters share the
# bank-full state, and logic left near both banks crossed the die several
# times in one cycle. Only the bank ports run out to the corners. The spill
# MBIST engine stands in the merge fence with the drain, which reads the
# same bank data. East of the merge, the west bank's 64 read data bits ran
# about 270 um to it and took 444 repair buffers with the drain's. The MBIST
# sequencer joins it as well: it reads every slice's done and fail pins on
# their north edges and drives post_ready's hold, and from the south strip
# those paths missed by 75 ps. Only its two synchronized levels to and from
# the TAP cross the die, and they are bounded as crossings.
#
# The clock muxes join the north strip as well, since clk enters at the
# north edge and every domain but the test logic lies in the north half.
# From the south strip clk ran the height of the die twice before it
# reached a register. Each slice's mux stands over that slice's clk pin and
# the top's under the clk port (clock_muxes.tcl), and only the scan phases,
# at 10 ns, now cross the die.
#
# The north strip is parted at the drain merge. West of it, under the
# post_* pins, the fence named ingress holds the ingress, the hash units,
# the crossbar's sources and the configuration, which form one-cycle paths
# from the posting pins through the hash back into the ingress's credits
# and out to the queues. East of it stay the MBIST units and the reset
# synchronizers. With one fence over both sides the placer split the
# ingress and the hash units between them in some layouts, and their paths
# crossed the merge (-180 ps at placement, -172 ps at global route); with
# the ingress alone in the west, -192 ps at global route from post_data
# through the hash. The top's own gates (a dozen that combine the units'
# ready and idle levels) join the west side too. Unfenced, they could stand
# only outside the exclusive fences, in the side columns, and one path from
# the configuration registers to the MBIST sequencer crossed the die twice.
#
# Soft blockages keep global placement out of the channels and the side
# columns' room between the bus stages and the partitions, while repair can
# still use them.
proc fence {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set area 0.0
  foreach inst $insts {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  utl::info FLW 4 [format "%s: %d cells, %.0f um2, %.0f%% of %.0f um2" \
    $name [llength $insts] $area [expr {100.0 * $area / $box_area}] $box_area]
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

# unit patterns in order, the first that matches a cell decides its fence
set unit_fences {
  u_test/u_clk_mux_slice0/* queue0
  u_test/u_clk_mux_slice1/* queue1
  u_test/u_clk_mux_slice2/* queue2
  u_test/u_clk_mux_slice3/* queue3
  u_test/u_clk_mux_top/*    merge
  u_test/u_spill_mbist/* merge
  u_test/u_rst_sync*/*   north_strip
  u_test/u_mbist_seq/*   north_strip
  u_test/u_phase_gen/*   phase_gen
  u_test/*               south_strip
  u_ingress/*            ingress
  u_hash*/*              ingress
  u_crossbar/u_queue0/*  queue0
  u_crossbar/u_queue1/*  queue1
  u_crossbar/u_queue2/*  queue2
  u_crossbar/u_queue3/*  queue3
  u_crossbar/*           ingress
  u_spill/*              merge
  u_drain/*              merge
  u_config/*             ingress
  u_feat_pipe/*          feat
  _*_                    ingress
}
foreach {pattern fence_name} $unit_fences {
  set members($fence_name) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {pattern fence_name} $unit_fences {
    if {[string match $pattern $name]} {
      lappend members($fence_name) $inst
      break
    }
  }
}

# Stage 1 of the through-bus takes the flops that feat_in drives and the
# cells that those flops drive. The rest of the pipe is stage 2.
set west_cells {}
foreach inst $members(feat) {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match feat_in* [$bterm getName]]} {
        lappend west_cells $inst
      }
    }
  }
}
foreach inst $west_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set load_inst [$load getInst]
          if {![[$load_inst getMaster] isSequential]} {
            lappend west_cells $load_inst
          }
        }
      }
    }
  }
}
set west_cells [lsort -unique $west_cells]
set east_cells {}
foreach inst $members(feat) {
  if {$inst ni $west_cells} {
    lappend east_cells $inst
  }
}

# The first stage's fence is a few sites wider than the second's for its
# INVx13 launch inverters (feat_repeaters.tcl).
set stage1_width 9.18
set stage2_width 8.1
set slice_top [expr {$slice_y + $slice_height}]
set west_edge [expr {$core_margin + $stage1_width}]
set east_edge [expr {$die_width - $core_margin - $stage2_width}]
fence feat_stage1 [list [list $core_margin $slice_y $west_edge $slice_top]] $west_cells
fence feat_stage2 [list [list $east_edge $slice_y [expr {$die_width - $core_margin}] $slice_top]] \
  $east_cells
# The phase generator stands in the middle of the south strip. Placed at
# its east end, it sent phase 1 the width of the die along the strip and up
# the west side column through a dozen small repair buffers, about 280 ps
# after phase 2 at SS, and the gap from phase 1 to phase 2 fell to
# 1,491.6 ps.
set phase_x0 [expr {$die_width / 2 - 20.0}]
set phase_x1 [expr {$die_width / 2 + 20.0}]
fence phase_gen [list [list $phase_x0 $core_margin $phase_x1 $slice_y]] $members(phase_gen)
fence south_strip [list [list $core_margin $core_margin $phase_x0 $slice_y] \
  [list $phase_x1 $core_margin [expr {$die_width - $core_margin}] $slice_y]] $members(south_strip)

# The lower band of the north strip holds each slice's queue above its
# partition, and the upper band the units between the pins and the queues.
set north_x0 [slice_x 0]
set north_x1 [expr {[slice_x 3] + $slice_width}]
set band_top [expr {$slice_top + $queue_band}]
set stem_x0 [expr {[slice_x 1] + $slice_width}]
set stem_x1 [slice_x 2]
for {set k 0} {$k < 4} {incr k} {
  set x0 [expr {[slice_x $k] - $channel_width / 2}]
  set x1 [expr {[slice_x $k] + $slice_width + $channel_width / 2}]
  set x0 [expr {$k == 2 ? $stem_x1 : $x0}]
  set x1 [expr {$k == 1 ? $stem_x0 : $x1}]
  fence queue$k [list [list $x0 $slice_top $x1 $band_top]] $members(queue$k)
}

# The drain merge selects one slice's 128-bit stream at a time, and each
# staging register of the spill buffer one slice's 56-bit posting, all
# without a register at the top. Left to the placer, the drain followed
# slice 3 and the spill buffer bank 1 into the east half, and the streams
# of the other slices ran along the strip past slice 2. Fenced together at
# the middle, under the cand_* pins, no cut of the strip carries more than
# two slices' streams. The banks' ports then cross half the strip each.
# The streams met at the fence's lower edge, where a few gcells stayed
# over capacity, so the fence reaches down into the queue band over the
# middle channel, and the streams come together over its whole height.
set merge_width 108.0
set merge_x0 [expr {$die_width / 2 - $merge_width / 2}]
set merge_x1 [expr {$die_width / 2 + $merge_width / 2}]
fence merge [list [list $merge_x0 $band_top $merge_x1 $core_top] \
  [list $stem_x0 $slice_top $stem_x1 $band_top]] $members(merge)
fence ingress [list [list $north_x0 $band_top $merge_x0 $core_top]] $members(ingress)
fence north_strip [list [list $merge_x1 $band_top $north_x1 $core_top]] $members(north_strip)

for {set k 0} {$k < 3} {incr k} {
  soft_blockage [expr {[slice_x $k] + $slice_width}] $slice_y [slice_x [expr {$k + 1}]] $slice_top
}
soft_blockage $west_edge $slice_y [slice_x 0] $slice_top
soft_blockage [expr {[slice_x 3] + $slice_width}] $slice_y $east_edge $slice_top
