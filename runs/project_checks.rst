The project's own checks on good and damaged inputs
===================================================

Each check that the project writes was run once on the placed levels and
once on a damaged input, on the flows of commit 5068c4e. The damaged runs
are make targets of their own (``make ci-checks-negative`` and
``make slice-equivalence-negative``) and run in CI, so a check that stops
failing on bad input is seen at once.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed levels
     - Damaged input
     - Result on the damaged input
   * - floorplan and scan targets
     - hacc_slice: 9 items pass; hacc_top: 10 items pass
     - the partition's DEF with one bank turned to face outwards and one SI
       connection removed
     - ``FAIL macro-orientation`` (the bank at R0) and ``FAIL chains``
       (chain 0 stops after 23 flops, 54 flops on no chain)
   * - placement gate
     - hacc_slice: constraints, macros, placement, supply pins and both
       grids pass
     - constraints with only the clock and a false path from a port that
       does not exist
     - ``FAIL constraints`` (908 unconstrained endpoints) and a constraint
       that matches nothing
   * - equivalence of the placed partition with its RTL
     - equivalent in 1.6 s
     - one register's D input inverted
     - not equivalent, the difference found at ``drain_data[0]``

The equivalence check proves the placed netlist equal to the RTL with
scan_en held at 0 and the scan outputs removed, with registers free rather
than paired by name, so it says nothing of the scan path itself. The
floorplan check traces every chain from its scan input to its scan output
through buffers and inverters, which covers the stitching.

The early sign-off runs of both levels (constraints, exceptions and taps)
were clean on the placed partition, the top's synthesized netlist and the
top's placed DEF.
