# Power grid of hacc_top: cell rails up to an M8 and M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# M8 and M9 carry the current from the bumps across the die. Their straps
# repeat every 5.556 um, 18 to the 100 um between two bumps of one net in a
# row, and the offsets put each bump row and column (floorplan.tcl)
# halfway between a VDD and a VSS strap, so every pad of either net spans
# three straps of its own. An M9 offset of 1.991 um serves a bump column at
# 61.1 um, and other columns shift it by the same amount. At 1.7 um the
# straps are as wide as the 1 um spacing of wide M8 and M9 allows.
source [file join [file dirname [info script]] floorplan.tcl]
set strap_pitch 5.556
set m9_offset [expr {fmod(1.991 + $bump_origin_x - 61.1 + 100 * $strap_pitch, $strap_pitch)}]
# M7 and M6 step the current down to the M5 straps of the strips and to the
# partitions' own M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at the platform's pitch. At 2.16 um their via stacks to the
# rails took about a tenth of the M3 and M4 tracks, and the north strip
# overflowed on M4. At the strip's power density the longer runs along
# rails and straps add well under 1 mV of drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
# M7 repeats 32 times over the distance from one partition to the next
# (2.682 um), with the partitions' west edges midway between a VDD and a
# VSS strap, which leaves their east edges 0.55 um from the nearest strap.
# At a pitch of 2.7 um a VSS strap stood centred on the west edge of
# u_slice1, and the vias that the core's grid and the partition's grid
# both put on it broke the V6 cut spacing in 128 places.
set m7_pitch [expr {round(1000 * ([slice_x 1] - [slice_x 0]) / 32.0) / 1000.0}]
set m7_offset [expr {fmod([slice_x 0] - $m7_pitch / 4 - $core_margin + 100 * $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.078 -pitch $strap_pitch -offset 4.783
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.078 -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these layers break the cut spacing rules of the
# kit (V6 and V8), so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M5 supply straps meet the M6 straps above them
#
# A partition draws about 26 mW through its thin M5 straps, a density ten
# times the strips'. Over the partitions M6 comes at twice the core's
# density, so that each strap of either net has a via to M6 of its own net
# every 2.7 um. M7 comes every 2.7 um over the whole die for the same
# reason.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hacc_slice \
  -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 2.7
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# spill banks, whose M4 rails meet the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}
