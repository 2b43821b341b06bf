Buffers by cause and hold buffers by class
==========================================

``make buffer-causes`` sorts every buffer and inverter of a routed level
by the step that inserted it, from the names that the flow gives, and
``make hold-classes`` follows each hold buffer to the ends it serves and
classes them by the worst hold path through it, at the fast corner with
the constraints that the layout was built against. The old layout is the
earlier outline, rebuilt from commit 0e40cb0; the new one is the release
build of the new outline (runs/release.rst). Counts, then area in um2.

.. list-table:: hacc_top
   :header-rows: 1

   * - Cause
     - Old outline
     - New outline
   * - through-bus repeaters
     - 3,808 (444.2)
     - 1,632 (190.4)
   * - port buffers
     - 1,687 (123.1)
     - 1,685 (123.4)
   * - clock tree (with the phases' delay cells and the tree builder's
       select buffers of its mux copies)
     - 507 (98.1)
     - 606 (116.3)
   * - setup and electrical repair
     - 5,304 (442.1)
     - 10,934 (1,123.1)
   * - hold repair
     - 5,016 (378.4)
     - 4,582 (344.7)
   * - from synthesis
     - 3,820 (173.2)
     - 3,837 (179.9)
   * - all buffers and inverters
     - 20,142 (1,658.9)
     - 23,276 (2,077.7)
   * - logic cells
     - 34,459 (4,822.2)
     - 37,858 (5,271.4)

.. list-table:: hacc_slice
   :header-rows: 1

   * - Cause
     - Old outline
     - New outline
   * - port buffers
     - 286 (21.5)
     - 286 (20.9)
   * - clock tree
     - 54 (9.2)
     - 47 (8.6)
   * - setup and electrical repair
     - 312 (33.9)
     - 364 (36.7)
   * - hold repair
     - 322 (25.4)
     - 468 (37.2)
   * - from synthesis
     - 827 (38.0)
     - 826 (38.9)
   * - all buffers and inverters
     - 1,801 (128.1)
     - 1,991 (142.3)
   * - logic cells
     - 5,811 (771.6)
     - 6,001 (786.0)

The through-bus needs repeaters only in the three channels now, over a die
of 380 um. The setup and electrical repair of the top doubled: the row of
partitions is 331 um wide against 213 um, so the crossbar's slots, the
queues' credits and the partitions' drain and spill streams run up to
150 um along the north strip, and the repair buffers them for slew (5,149
slew buffers against about 1,350). The partition's hold buffers rose with
the repair margin, 20 ps against 15 ps (runs/slice_outline.rst).

Hold buffers by class
---------------------

.. list-table:: hacc_top, new outline
   :header-rows: 1

   * - Class
     - Ends
     - Buffers
     - Area (um2)
   * - port paths with a minimum input delay of 0: ``feat_in``
     - 544
     - 1,593
     - 124.8
   * - port paths: ``post_data``, ``post_valid``, ``cand_ready``
     - 246
     - 447
     - 38.1
   * - scan paths in shift
     - 1,178
     - 1,832
     - 130.1
   * - registers, clk to clk
     - 363
     - 299
     - 20.8
   * - registers, scan_phase0 to scan_phase0 (the copies of the top's
       clock mux)
     - 254
     - 402
     - 30.0
   * - registers, tck to scan_phase0
     - 1
     - 9
     - 0.9
   * - macro inputs
     - 0
     - 0
     - 0

No hold buffer stands at a macro input: the spill banks, hung on the tree
two stages above its leaves, meet their 50 ps hold time without delay
cells. The largest class is the through-bus input: each of its 544 bits
arrives with no minimum delay at a stage-1 register in the west column,
at the far end of the tree from the clock port, and takes about three
delay cells. The hold buffers come to 6.54% of the top's logic area (7.85%
before) and 4.74% of the partition's, 5.87% of the whole, against the
limit of 8% and the project's aim of 6%; the top stays 0.54 points over
the aim, and the through-bus's stage-1 registers would have to be clocked
earlier than the registers' mean arrival, which the port skew limit of
30 ps does not leave.

Release 1.1
-----------

The tables above are of release 1.0. Release 1.1 changes only the top's
hold repair after global routing (one pass, with ``clk`` alone): its
buffers and inverters come to 23,027 (2,061.1 um2), with hold buffers
4,333 (327.8 um2, 6.24% of its logic area) and every other cause as above;
hold buffers by class, old against new, are in runs/phase_clocks.rst.

Release 1.2
-----------

Release 1.2 parts the top's north strip at the drain merge, centres the
phase generator in the south strip and adds a repair on the routed
database. The top's buffers and inverters come to 19,854 (1,618.8 um2),
with setup and electrical repair 9,694 (855.6 um2) and hold buffers 2,536
(180.0 um2, 3.75% of its logic area). The partition is unchanged. The
tables by cause and by class, old against new, are in
runs/power_recovery.rst.
