Sign-off of the top
===================

The first full sign-off run of the routed top (layout of commit efa627f)
passed 29 checks and failed the static IR drop at the partitions, 7.00% on
VDD and 9.94% on VSS against 2.1%. The run that closed it is the layout
built from commit a8e1e45, whose sign-off run with ``--record`` passes every
check; its only failure was the record check's own pending row, which was
then removed. ``make signoff`` at commit 4a15186 rebuilt the same layout
and gave SIGNOFF PASS on both levels and on every project check (excerpt in
signoff_hacc_top.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - efa627f
     - a8e1e45
   * - setup slack, worst mode and corner (func, SS)
     - +20 ps
     - +61 ps
   * - hold slack, worst mode and corner (FF)
     - +5 ps
     - +5.5 ps
   * - port skew, clock skew, clock latency
     - 29 ps, 124 ps, 779 ps
     - 22 ps, 104 ps, 741 ps
   * - cell area of the top's own cells
     - 4,773 um2
     - 4,822 um2
   * - power at the workload, of it in macros
     - 218.5 mW, 202.3 mW
     - 127.5 mW, 111.0 mW
   * - a partition's power (its own sign-off run)
     - 49.0 mW
     - 26.2 mW
   * - static drop, VDD / VSS (limit 2.1%)
     - 7.00% / 9.94%
     - 1.92% / 1.97%

Cause
-----

Each partition drew 49 mW in the workload, 47.7 mW of it charged to its
eight register files: the specification's 1.5 mW a macro plus about 35 mW
that the register file's Liberty books on every rclk and wclk edge, since
the banks were clocked every cycle. Sign-off charges a hardened block's
current where its supply pin shapes are, at the centre of each of the
partition's 16 thin M5 straps a rail, so the drop gathered in the vias from
those straps up to M6 and along M6 and M7. VSS had two bump feed points for
every three of VDD, because the M9 straps were not aligned to the bumps.

Fixes
-----

Each was tried on the floorplan with an analysis of the same kind as
sign-off's before the flow ran (OpenROAD's, with the partitions as blocks
and no power in the top's own cells), at 26.3 mW a partition unless
noted:

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - old grid, bumps fed at their centre line (at 30 mW a partition)
     - 4.26%
     - 6.04%
   * - M8 and M9 every 5.556 um with each bump column between a VDD and a
       VSS strap, M7 every 2.7 um
     - 2.43%
     - 3.34%
   * - and M6 every 2.7 um over the partitions
     - 2.26%
     - 2.46%
   * - and each strap fed at four points under its pad
     - 2.04%
     - 2.12%
   * - and the bump columns from 61.1 um, each partition between a VDD and a
       VSS bump
     - 1.92%
     - 1.99%

The register files' ports are now clocked through clock gates of their own
(commit 234df1f), which took a partition from 49.0 to 26.2 mW. The grid and
bump changes are in the top's grid and bump scripts (commits bcd5076 and
e0b473c).

Two changes followed from checks that the new layout failed on its way:

- The flow's own repair after global routing barred the kit's delay cells
  and put 955 buffers on 30 ends that missed hold by up to 17 ps, taking the
  top's hold buffers to 8.33% of its cell area against 8%. Hold is now
  repaired after global routing in a hook of its own with the delay cells
  (7.85%).
- Two of the ingress's 224 slot registers had been placed 110 um east of
  the rest, and the tree builder gave their clock gate a deeper subtree that
  came 90 ps after the ungated registers: sign-off's port skew at SS read
  70.6 ps against 62.5 ps. Before the tree, a register over 40 um from the
  median of its gate's registers now goes back to that median where at most
  one in twenty lies that far (5 registers here); port skew is 22 ps.

Not checked
-----------

The register files and spill RAMs have typical Liberty views alone, so
power and drop rest on those views plus the specification's figures a
macro, and are estimates. The bump pad is taken as 16 um wide until the
package drawing gives it.
