First synthesis and the sizing of the probe
===========================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
PROBE_WIDTH = 8, the partition from the RTL of commit 2b62549 and the top
from the RTL of commit 5068c4e, each with its own flow constraints. The
counts below are standard cells after synthesis, before scan, repair and
the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Area (um2)
   * - hacc_slice
     - u_probe
     - 2,498
     - 374.5
   * - hacc_slice
     - u_drain (sweep and clear)
     - 761
     - 126.7
   * - hacc_slice
     - u_mbist
     - 506
     - 55.8
   * - hacc_slice
     - u_table, u_in and glue
     - 495
     - 47.9
   * - hacc_slice
     - total (estimate 21,000)
     - 4,260
     - 604.9
   * - hacc_top
     - four slice queues
     - 6,067
     -
   * - hacc_top
     - four hash units
     - 2,520
     -
   * - hacc_top
     - u_drain
     - 2,421
     -
   * - hacc_top
     - u_feat_pipe (1,088 flops and their inverters)
     - 2,176
     -
   * - hacc_top
     - u_config
     - 1,627
     -
   * - hacc_top
     - u_ingress, u_spill, u_crossbar
     - 2,623
     -
   * - hacc_top
     - u_test
     - 522
     -
   * - hacc_top
     - total of the top's own logic (estimate 16,000)
     - 18,069
     - 16,012 with the macros

The partition came out at a fifth of its estimate and the top 13% over
its own. The probe needs eight 32-bit comparators, eight saturating 31-bit
adders and a two-deep merge of 512 bits, which is about 2,500 cells in
ASAP7, so the estimate of 21,000 assumed far more logic per slot than the
design has. PROBE_WIDTH is already at its upper bound of 8, the plan's
choice, so no width brings the partition nearer its estimate. We keep 8:
a narrower line would cut function (fewer slots per probe and more
re-probes) without bringing the count nearer. Neither level is padded.

The top is over its estimate mostly because ASAP7's flops have only an
inverted output, so most registers bring an inverter, and because the four
queues hold 8 entries of 63 bits with a four-write port each. The review's
worry that the top would exceed 17,500 cells (R9) is borne out, while the
partition is far under, so the block as a whole is well under its
estimate.

The outline follows from these counts. At 52% utilization the partition is
44.28 x 142.02 um rather than the plan's first cut of 69 x 140 um, and the
top's outline, held near 2.5:1 by the specification, leaves the side
columns mostly empty.

Synthesis met 1.25 ns at the partition with 2 ps to spare on its layout
estimate, the latest path running from ``u_probe/write_slot_q`` through the
bypass select and the score adder to ``u_probe/write_score_q``.
