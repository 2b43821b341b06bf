Second power and area round
===========================

Release 1.3 brings the deep-line flags into the partition and changes the
top in five places: each slice queue keeps its own copy of the crossbar's
source register, the through-bus's first stage launches through an INVx13,
``scan_en`` is distributed by a tree built on purpose, the long wires along
the north strip get repeaters placed on purpose, and the spill MBIST engine
stands with the drain. Figures are from the layouts of commit 10acc5d,
counted with ``make buffer-causes``, ``make repair-nets`` and ``make
hold-classes``, and timed by sign-off's slack and electrical checks
(``--only slack,electrical``) before the release run.

Causes counted again on release 1.2
-----------------------------------

``make repair-nets`` on release 1.2 gave 9,642 repair buffers and
inverters behind 3,801 drivers. The largest groups:

.. code-block:: text

   u_feat_pipe -> (top)            2467 buffers   940 nets   66.6 um   through-bus first hop
   u_crossbar -> u_crossbar        2151           568       161.8 um   slot words to the queues
   u_spill -> u_spill               602           207       138.0 um   spill bank ports
   port -> (all units)              558             1       523.2 um   scan_en
   u_spill -> u_drain,u_test        443           128       269.5 um   spill bank read data
   u_slice0/3 -> u_drain,u_spill    781           374       up to 257 um  outer partitions' streams

Changes
-------

The slot words. The central source register broadcast each 63-bit slot
word to all four queues. Each ``u_queue<k>`` now registers the words and
target bits of the slots that target it, through a clock gate on its own
target bits, at the same edge (the specification's edge table, edge 2). The
crossbar's empty flag takes each copy's target bits, and the ingress
credits are unchanged. No wire stage was needed.

The launch inverters. Timing-driven placement had rebuilt the INVx1 behind
each first-stage flop into a chain of up to nine buffers. The chain is
removed and an INVx13 stands beside the flop, kept out of the repair with
its hop (``flow/hacc_top/feat_repeaters.tcl``). The first stage's fence is
9.18 um wide instead of 8.1.

The ``scan_en`` tree (``flow/hacc_top/scan_en_tree.tcl``). After global
placement the buffers that placement put on ``scan_en`` are removed, a
BUFx6f leaf drives each group of up to 64 nearby loads within one fence, the
leaves of each fence are joined into a branch by buffers of up to eight,
the branches and the four partition pins are joined in pairs by BUFx16f
cells, each at the middle of the two it drives, and a BUFx16f at the port
is the root. A first version with two trunks each driving half of the
branches read 321 ps of slew at a trunk input, and one rooted at a buffer
that placement had left near the spill unit read 528 ps.

The strip repeaters (``flow/hacc_top/strip_repeaters.tcl``). The slot and
target wires from the hash registers and the crossbar to the queue copies,
the partitions' drain and spill pins and the spill banks' pins get a
BUFx4f about every 90 um along the strip, in a chain each way from the
driver, kept out of the repair. Placement's buffers on these wires are
removed first (2,559).

Two flow changes were found on the way. The flow's ``repair_design``
after global routing also buffers nets over the partitions against
switching neighbours, which no limit asks for. In release 1.2 it found no
room and was taken back; with the first of these changes it found room,
added 24,183 buffers and overflowed global routing (up to 452% at the
queue band). That step is skipped (``SKIP_INCREMENTAL_REPAIR``) and setup
alone is repaired in the hook. A later layout had six copies of the top's
clock mux whose phase inputs hung at different points of a repaired chain,
and shift hold at global route missed by 113 ps:

.. code-block:: text

   Startpoint: u_crossbar/u_queue1/gen_entry[6].word_q[7]   (scan_phase0)
   Endpoint:   u_crossbar/u_queue0/gen_source[0].slot_word_q[16]/SI
     launch clock  1139.8 ps  (via clone_3 of the top mux)
     capture clock 1509.8 ps  (via clone_1, two more load_slew buffers)
     slack         -113.4 ps  (VIOLATED)

Phase 0 now reaches the mux and its copies on one net from one buffer
(``flow/hacc_top/after_cts.tcl``), and the test-phase hold at global route
is +2.0 ps before the routed repair.

Results
-------

.. list-table:: hacc_top, buffers and inverters by cause at final (``make buffer-causes``)
   :header-rows: 1

   * - Cause
     - Release 1.2
     - Release 1.3
   * - through-bus repeaters and launch inverters
     - 1,632
     - 2,176
   * - strip repeaters
     - \-
     - 1,236
   * - ``scan_en`` tree
     - \-
     - 193
   * - port buffers
     - 1,682
     - 1,685
   * - clock tree
     - 448
     - 484
   * - setup and electrical repair
     - 9,694
     - 3,990
   * - hold repair
     - 2,536
     - 2,269
   * - from synthesis
     - 3,862
     - 2,977
   * - all
     - 19,854
     - 15,010
   * - logic cells (area um2)
     - 34,372 (4,802.0)
     - 30,172 (4,902.0)

The launch inverters replace 544 of synthesis's inverters, which is most of
the fall in that row. ``make repair-nets`` now finds 3,972 repair buffers
behind 2,737 drivers; the largest group is inside the queues (1,032 on
718 nets, 34 um, the write multiplexers' selects), then the second
through-bus stage to the output port buffers (388) and the drain's own
logic (342).

.. list-table:: hacc_top, hold buffers by class (``make hold-classes``)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - port paths, ``feat_in``
     - 1,194
     - 1,097
   * - port paths, ``post_data``, ``post_valid``, ``cand_ready``
     - 274
     - 349
   * - scan paths in shift
     - 918
     - 657
   * - registers, clk to clk
     - 150
     - 166
   * - share of the top's logic area
     - 3.75%
     - 3.61%

The partition with the deep-line flags has 2,239 buffers and inverters
(161.3 um2) against 1,991, and 504 hold buffers, 4.73% of its logic area.
Its placed utilization is 52.8%.

Global routing of the top overflows by 80 tracks (230 in release 1.2), and
the detailed router ends with no violation. Sign-off's slack check before
the release run: partition setup +98.0 ps and hold +15.8 ps, top setup
+78.5 ps and hold +5.5 ps in every mode; the electrical checks pass at
both levels. The ``scan_en`` tree's worst input slew is below the
library's 320 ps limit, and the routed repair leaves 21 inputs of kept
repeaters between 288 and 318 ps (its own aim is 90% of the limit), all
behind the partitions' drain and spill pins.

The release run of these layouts (runs/release.rst, Release 1.3) found
one miss of the round's floors: the shift phases' closest pair, phase 4 to
phase 0, came 1,506.6 ps apart at SS against 1.6 ns. In the release layout
the tree builder made no copy of the top's clock mux, and the phase feed
then took out the whole repaired chain from the phase generator to the
mux. Commit ea91673 feeds the copies only where they exist; built from it,
the closest pair is 1,683.9 ps apart at SS, with the top at 14,878 buffers
and inverters, setup +66.6 ps and hold +5.7 ps by sign-off's slack check.

Not done: no wire stage was tried, since the queue copies met timing
without one.
