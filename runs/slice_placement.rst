Partition placement
===================

The partition was placed from its first synthesis with the flow of commit
e49dff3 on the RTL of commit 2b62549. The run takes about half a minute on
8 threads.

The floorplan script derives the outline: 605 um2 of cells after synthesis,
about 195 um2 more for scan, port buffers, ties, repair, the clock tree and
taps, and 2,247 um2 of banks give 3,078 um2, so 52% utilization needs a
core of 5,919 um2. The bank columns set the height to 139.86 um, so the
core is 42.12 um wide and the die 44.28 x 142.02 um with its margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps and banks aside)
     - 5,373, of them 619 scan flops and 473 buffers
   * - taps and end caps
     - 1,046
   * - utilization (cells, taps and banks over the core)
     - 51.0%
   * - threshold mix
     - LVT 15.8%, RVT 81.9%, SLVT 2.3%
   * - scan chains
     - 8, of 77 or 78 flops each
   * - worst setup slack, SS, func, ideal clocks
     - +85 ps (WNS 0, TNS 0)

The ten worst paths all start at the banks' read data. Five end in the
sweep's line register (``u_drain/read_line_q``) after 17 to 19 stages,
with +85 to +107 ps, and five in the probe's score register
(``u_probe/write_score_q``) after 21 to 24 stages, with +105 to +120 ps.
No RTL change was needed at this stage. Timing rests on the banks'
typical-only view with a 10% derate, so it is an estimate.

The floorplan check passes (utilization, keep-outs, pin sides, bank
orientation, chains and layers), and so do the placement gate and early
sign-off. Nothing is routed yet: the 269 signal pins on the 42 um north
edge stand two to three M5 tracks apart, and routability at that edge is
unproven.

.. image:: hacc_slice_placed.png
   :width: 200
