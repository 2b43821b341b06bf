Runs
====

One row per run that decided something. Slack is at the slow corner in
func mode, with ideal clocks before the clock tree, and hold at the fast
corner. The top's overflow figures before routing come from a global-route
probe.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`first_synthesis`
     - 2b62549
     - hacc_slice
     - synthesis
     - 0 (+2 on the layout estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 605
   * - :doc:`first_synthesis`
     - 5068c4e
     - hacc_top
     - synthesis
     - -12 (before repair)
     - -16
     - not timed
     - not routed
     - not routed
     - 3,000 without macros
   * - :doc:`slice_placement`
     - e49dff3
     - hacc_slice
     - placement
     - 0 (+85 worst)
     - 0
     - not reported
     - not routed
     - not routed
     - 729
   * - :doc:`top_placement`, north strip 18 um
     - before 1d9f6af
     - hacc_top
     - placement
     - not kept
     - not kept
     - not kept
     - heavy (probe)
     - not routed
     - not kept
   * - :doc:`top_placement`, first full run
     - 1d9f6af
     - hacc_top
     - placement
     - 0 (+67 worst)
     - 0
     - +15
     - 15,855 (probe)
     - not routed
     - 5,024
   * - :doc:`top_placement`, reset bypass from kit cells
     - 25ad22d
     - hacc_top
     - placement
     - -75
     - -267
     - +19
     - not probed
     - not routed
     - not kept
   * - :doc:`top_placement`, MBIST sequencer in the north strip
     - 5068c4e
     - hacc_top
     - placement
     - 0 (+32 worst)
     - 0
     - +14
     - not probed
     - not routed
     - 4,980
   * - :doc:`project_checks`
     - 5068c4e
     - both
     - checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`slice_route`, first sign-off run
     - before 684201f
     - hacc_slice
     - routed
     - 0 (+56 worst)
     - 0
     - +1.8
     - 0
     - 0
     - 773
   * - :doc:`slice_route`, bank clock buffers, hold margin 15 ps
     - 684201f
     - hacc_slice
     - routed
     - 0 (+65 worst)
     - 0
     - +11.5
     - 0
     - 0
     - 774
   * - :doc:`top_route`, north strip 27 um
     - 3d8c914
     - hacc_top
     - global route of the placement
     - 0 (+32 worst, ideal clocks)
     - 0
     - +14
     - 15,514
     - not routed
     - 4,980
   * - :doc:`top_route`, north strip 54 um
     - ef51847
     - hacc_top
     - placement
     - 0 (+32 worst, ideal clocks)
     - 0
     - +19
     - 0 (probe)
     - not routed
     - 4,328
   * - :doc:`top_route`, clock tree and global route
     - ef51847
     - hacc_top
     - global route
     - -6 (SS), +263 (FF)
     - -6
     - +13 (SS), +5 (FF)
     - 2 (3 on a fresh route)
     - not routed
     - 4,757
   * - :doc:`top_route`, partitions on the M5 track grid, detailed route
     - d1d4c4d
     - hacc_top
     - detailed route
     - 0 (+12 SS on global-route wires), +352 (FF)
     - 0
     - +21 (SS), +5 (FF)
     - 1 (global route)
     - 0 (router)
     - not kept
   * - :doc:`top_signoff`, first full sign-off run
     - efa627f
     - hacc_top
     - routed, sign-off
     - 0 (+20 worst, func SS)
     - 0
     - +5 (FF)
     - 0
     - 0
     - 4,773
   * - :doc:`slice_route`, register files behind clock gates, sign-off
     - a8e1e45
     - hacc_slice
     - routed, sign-off
     - 0 (+66 worst)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 772
   * - :doc:`top_signoff`, grid and bumps for the partitions, sign-off
     - a8e1e45
     - hacc_top
     - routed, sign-off
     - 0 (+61 worst, func SS)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 4,822
   * - :doc:`final_checks`
     - a8e1e45
     - both
     - checks of the routed levels
     - 0 (+52 flat, func SS)
     - 0
     - +5.5 flat (FF)
     - 
     - 
     - 
   * - :doc:`shift_ir`
     - a8e1e45
     - both
     - IR at the shift workload
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`bench`, tests for surviving mutants
     - 665639d
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`rtl_freeze`
     - 234df1f
     - both
     - RTL freeze
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`test_logic`, capture, MBIST and TAP
     - layouts of 0e40cb0
     - both
     - final netlists
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`slice_outline`, two halves of two bank columns
     - before 64ef3f8
     - hacc_slice
     - global route
     - +83 (placement)
     - 
     - 
     - 10,124 tracks
     - not routed
     - 
   * - :doc:`slice_outline`, central spine, waist 8.1 um
     - 64ef3f8
     - hacc_slice
     - sign-off
     - +86.1
     - 0
     - +16.3
     - 44 tracks at global route
     - 0
     - 786
   * - :doc:`top_outline`, new outline, synthesis as before
     - before 674e1a2
     - hacc_top
     - global route
     - -149
     - -4,956
     - 
     - 1,346 gcell edges
     - not routed
     - 
   * - :doc:`top_outline`, floorplan in synthesis, drain paths, M7 pitch
     - 6e985d1
     - hacc_top
     - sign-off, slack only
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`top_outline`, phases behind delay cells, hold pass with the phases
     - 1772b4e
     - hacc_top
     - sign-off, slack, clocks and constraints
     - +24.8
     - 0
     - +5.7
     - 
     - 0
     - 
   * - :doc:`release`, release build of the new outline
     - ead0edb (layout), dd22a1c (checks)
     - both
     - sign-off
     - partition +86.1, top +24.8
     - 0
     - partition +16.3, top +5.7
     - 
     - 0
     - partition 786, top 5,271
   * - :doc:`buffers`, buffers by cause and hold classes
     - ead0edb
     - both
     - final
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`phase_clocks`, phases created where they are generated,
       second hold pass dropped
     - 51ad7e6
     - hacc_top
     - sign-off (record run) and flat timing
     - +57.1
     - 0
     - +4.1 (flat: +1.5)
     - 
     - 0
     - 5,255
   * - :doc:`release`, release 1.1 from clean checkouts
     - 51ad7e6
     - both
     - sign-off
     - partition +86.1, top +57.1
     - 0
     - partition +16.3, top +4.1
     - 
     - 0
     - partition 786, top 5,255
   * - :doc:`power_recovery`, where the power and the buffers go; trial
       layouts of the top
     - 51ad7e6, trials on 1ad3094
     - hacc_top
     - global route, one trial routed
     - +29.0 (the routed trial, sign-off slack check)
     - 
     - -2.5 (the routed trial)
     - overflow in two trials
     - 
     - 
   * - :doc:`power_recovery`, fewer bank reads (count of entries a line)
     - f9042fb
     - hacc_slice
     - sign-off
     - +39.4
     - 0
     - +18.1
     - 50 tracks over the adjusted capacity, all with free tracks
     - 0
     - 1,069 (utilization 56.3%, over the floorplan's 52%)
   * - :doc:`power_recovery`, deep-line flag with the parted north strip
       (branch power-deep-lines)
     - 5101bd7
     - both
     - sign-off (slack, electrical and clocks at the top; all checks at
       the partition, mutants failed)
     - partition +98.0, top +55.2
     - 0
     - partition +15.8, top +6.4
     - partition 92, top 234 tracks over the adjusted capacity, all with
       free tracks
     - 0
     - partition 894, top 4,824
   * - :doc:`power_recovery`, parted north strip on release 1.1's
       partition (branch top-north-strip)
     - 786041f
     - hacc_top
     - sign-off slack, electrical and clocks; project's checks
     - +32.4
     - 0
     - +3.3
     - 151 tracks over the adjusted capacity, all with free tracks
     - 0
     - 4,892 (phase gap 1,491.6 ps, failed)
   * - :doc:`power_recovery`, parted north strip and the phase generator
       at the middle of the south strip (branch top-north-strip)
     - 89c459f
     - hacc_top
     - sign-off slack, electrical and clocks; project's checks
     - +36.1
     - 0
     - +2.5 (flat timing -1.5)
     - 197 tracks over the adjusted capacity, all with free tracks
     - 0
     - 4,797 (one slew pin 12 ps over)
   * - :doc:`power_recovery`, release 1.2: parted north strip, centred
       phase generator and the repair on the routed database (record run)
     - f3b444a
     - hacc_top
     - sign-off (record)
     - +33.9
     - 0
     - +5.6
     - 197 tracks over the adjusted capacity at global route, all with
       free tracks
     - 0
     - 4,802
   * - :doc:`release`, release 1.2 from a clean checkout
     - 2be9cf8 (layout inputs of f3b444a)
     - both
     - sign-off
     - partition +86.1, top +33.9
     - 0
     - partition +16.3, top +5.6
     - 
     - 0
     - partition 786, top 4,802
   * - :doc:`power_recovery`, sizing and threshold by slack on the
       release 1.2 layouts (``make recover-power``, no database changed)
     - 4c3bc88
     - both
     - trial on the routed levels
     - partition +69.2 to +20.8, top +26.9 unchanged (the trial's own
       timing)
     - 0
     - not judged
     - not routed again
     - 
     - 
   * - :doc:`timer_hold_post_data`, flat timing with the top's own
       reference registers (``make flat-timing``)
     - eec6692
     - both, flat
     - flat timing on release 1.2's layouts
     - func +28.3 (was +30.4)
     - 0
     - func +5.9 at FF (was +0.3)
     - 
     - 
     - 
   * - :doc:`release`, sign-off after the bench cases, clean checkout
       (``make signoff SIGNOFF_FLAGS=--release``)
     - 3200c09
     - both
     - sign-off
     - partition +86.1, top +33.9
     - 0
     - partition +16.3, top +5.6
     - 
     - 0
     - partition 786, top 4,802
   * - :doc:`bench`, bench of f214a37 (bench, coverage, mutants and
       gatesim checks at both levels)
     - f214a37
     - both
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`bench`, the deep-line RTL of 5101bd7 with the bench of
       f214a37 (partition mutants pass, 26 of 30 and 18 of 20)
     - 5101bd7 with f214a37's bench
     - hacc_slice
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`read_rule`, read-rule check of the banks as an extra bench
       (partition mutants 30 of 30 and 18 of 20)
     - 0628c56
     - hacc_slice
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`power_round2`, slot words at the queues, launch inverters,
       ``scan_en`` tree, with the flow's repair after global routing
       (working tree before bbaf274)
     - 29469f7
     - hacc_top
     - global route
     - 
     - 
     - 
     - 119,319 (stopped, GRT-0232)
     - not routed
     - 
   * - :doc:`power_round2`, the same with setup repaired in the hook
       (working tree before bbaf274)
     - 29469f7
     - hacc_top
     - final
     - +58.7 at global route
     - 0
     - +6.7 at global route
     - 1,322
     - 0
     - 5,051.0 (16,396 buffers and inverters)
   * - :doc:`power_round2`, strip repeaters added (working tree before
       bbaf274)
     - 29469f7
     - hacc_top
     - global route
     - +18.7
     - 0
     - -113.4 in the test phases
     - 80
     - not routed
     - 
   * - :doc:`power_round2`, phase feed to the top mux's copies, ``scan_en``
       root at the port; sign-off ``--only slack,electrical``
     - 10acc5d
     - hacc_top
     - final
     - +78.5 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 80
     - 0
     - 4,902.0 (15,010 buffers and inverters)
   * - :doc:`power_round2`, deep-line partition; sign-off ``--only
       slack,electrical,power``
     - 00df5b5
     - hacc_slice
     - final
     - +98.0 (sign-off)
     - 0
     - +15.8 (sign-off)
     - 
     - 0
     - 893.9 (52.8% placed)
   * - :doc:`release`, release 1.3, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout
     - e381e96
     - both
     - sign-off
     - +78.5 (top), +98.0 (partition)
     - 0
     - +5.5 (top), +15.8 (partition)
     - 80
     - 0
     - 4,902.0 top, 893.9 partition
   * - :doc:`release`, phase feed only for the mux's copies (working-tree
       build, sign-off ``--only slack,electrical``)
     - ea91673
     - hacc_top
     - final
     - +66.6 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 
     - 0
     - 14,878 buffers and inverters
   * - :doc:`read_rule` and :doc:`bench`, read-rule check in the design's
       bench (partition mutants 30 of 30 and 18 of 20, top 29 of 30 and
       20 of 20, gatesim 24 of 24 at both levels)
     - 34b7e30
     - both
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`kept_slew`, the top's nets built on purpose at SS (release
       1.3: 24 inputs above 288 ps, worst 323.8 ps)
     - d4571ea
     - hacc_top
     - final
     - 
     - 
     - 
     - 
     - 
     - worst 231.4 ps over 12,861 inputs
   * - :doc:`release`, copies of the top's clock mux barred, 11 copies
       before (hold buffers 8.23%, shift hold -41.8 ps at FF in flat timing)
     - d4571ea
     - hacc_top
     - final
     - +66.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 
     - 0
     - 4,892.3 (phases 1,667.8 ps apart at SS)
   * - :doc:`release`, release 1.3.1, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout
     - 66d3b11
     - both
     - sign-off
     - +66.7 (top), +98.0 (partition)
     - 0
     - +5.5 (top), +15.8 (partition)
     - 
     - 0
     - 4,892.3 top, 893.9 partition
   * - :doc:`eco_highest_score`, highest-score ECO on release 1.3.1's top
       (frozen, equiv, rtl, electrical, slack, gatesim pass; added-cells
       goal missed, 659 against 618)
     - 87a6604
     - hacc_top
     - ECO
     - +34.6 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 
     - 0 (on an earlier ECO layout)
     - 4,969.2
   * - :doc:`bench`, MBIST across rst_n: each new check on the RTL before
       and after the mend (simulator runs)
     - 36c194a
     - hacc_top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release`, release 1.3.2, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout
     - 36c194a
     - both
     - sign-off
     - +45.9 (top), +98.0 (partition)
     - 0
     - +5.9 (top), +15.8 (partition)
     - 
     - 0
     - 4,931.4 top, 893.9 partition
