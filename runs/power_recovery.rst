Power and area recovery: where the power and the buffers go
===========================================================

A first reading for the recovery job, on the layouts of release 1.1 (the
record run of ``make signoff-record``, commit 51ad7e6) and on trial
layouts of the top. Nothing here is in a release; the trials were judged
at global route and, for the one that got that far, by sign-off's slack
and electrical checks alone.

Power at the sustained workload
-------------------------------

Sign-off's power check (``test=workload``, TT) sums each instance's power
from Liberty and the activity of the run, and adds each macro's fixed
figure of the specification. Its instance tables (``power/instances.tsv``
of the record runs), sorted by kind of cell:

.. list-table::
   :header-rows: 1

   * - Part
     - hacc_slice (each of four)
     - hacc_top's own cells
   * - register files' Liberty power (their clock pins)
     - 12.93 mW
     - 
   * - spill RAMs' Liberty power
     - 
     - 4.56 mW
   * - repair, port and through-bus buffers
     - 0.34 mW (476)
     - 10.12 mW (14,240)
   * - registers
     - 0.33 mW (619)
     - 3.30 mW (5,657)
   * - clock tree buffers and clock gates
     - 0.21 mW
     - 2.09 mW
   * - logic, inverters, hold buffers
     - 0.40 mW
     - 1.53 mW
   * - all instances
     - 14.22 mW
     - 21.61 mW

With the macros' fixed figures (12.0 mW a partition, 0.8 mW a spill RAM)
the block comes to 4 x 26.22 + 21.61 + 1.6 = 128.1 mW. The 78.5 mW that is
not a fixed figure holds 56.3 mW of the macros' own Liberty power: the
register files charge 1.345 units of energy for each edge at their read
and write clock pins, and in the workload each bank's read clock toggles
on 59% of the cycles (the probe reads a line from all eight banks). The
cells and wires proper come to about 22 mW, of which the top's buffers
are nearly half. A cut of 7.9 mW (10% of 78.5 mW) is then about a third
of the cells and wires, or fewer clock edges at the register files, which
the RTL decides.

The top's repair, by source and sink unit
-----------------------------------------

``make repair-nets`` (flow/checks/repair_nets.tcl) follows each driver
that repair did not add (cells, partition and macro outputs, input ports)
through the buffers and inverters that repair put behind it. On the
release 1.1 layout: 10,878 repair buffers and inverters behind 4,025
drivers. The largest groups:

.. list-table::
   :header-rows: 1

   * - Driver unit, load units
     - Buffers
     - Nets
     - Mean span of driver and loads
     - Cause, as read
   * - ``u_feat_pipe`` to the first channel repeater of the through-bus
     - 2,314
     - 874
     - 66 um
     - the first stage's output inverter (INVx1) drives the first hop,
       about 95 um across ``u_slice0``; the other hops start at BUFx4f
       repeaters and take none
   * - ``u_crossbar`` to ``u_crossbar`` (slot words to the four queues)
     - 2,157
     - 434
     - 202 um
     - fanout 27 along the north strip
   * - ``scan_en`` to every scan flop and clock gate
     - 629
     - 1
     - 523 um
     - 5,659 loads: a buffer tree that the repair builds from small cells
   * - ``u_spill``, ``u_drain``, ``u_config`` within themselves
     - 538, 478, 373
     - 
     - 72 to 130 um
     - long nets of units placed along the strip
   * - partitions' drain and spill outputs to ``u_drain`` and ``u_spill``
     - 1,019
     - 
     - 160 to 260 um
     - the outer partitions' streams

Trial layouts of the top
------------------------

Each trial rebuilt the top from placement on the netlist of release 1.1,
at 8 threads unless noted, in a work tree of commit 1ad3094 with the change
named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement repair buffers
     - Result
   * - release 1.1 (reference)
     - 15,801
     - global route report (a fresh route): setup -15.2 ps at SS, hold
       -7.7 ps at FF; routed: 23,027 buffers and inverters
   * - estimates from the kit's extraction rules in every step
       (``set_extraction_rules_file``), so that long nets are priced by
       the layers that the router gives them
     - 14,168
     - routed: 19,259 buffers and inverters (setup repair 8,032, hold
       3,392); sign-off slack and electrical: setup +29.0 ps, hold -2.5 ps
       at FF on 4 ends (inputs ``post_data``), 2 pins over the slew limit
   * - nets over 60 um kept to M4 to M7 (6,552 nets)
     - 15,287
     - global route overflowed
   * - with the extraction rules, a BUFx4f repeater for the
       through-bus's first hop, just west of ``u_slice0``
     - 
     - global route overflowed
   * - with the extraction rules, the same repeater beside the first
       stage's driver, in its fence (layout at 4 threads)
     - 11,863
     - the through-bus missed setup by 142 ps at global route: one BUFx4f
       is too weak for the first hop, which is longer than the others

A trial with the extraction rules, a hold margin of +5 ps and a slew
margin of 10% in the repair (layout at 4 threads; 11,366 placement repair
buffers) overflowed at global route after ten minutes. Its placement and
tree, routed again at 8 threads with the hold margin of +5 ps, went through:
20,349 buffers and inverters (setup repair 7,697, hold 4,974, hold buffers
7.1% of the top's logic area, over the project's 6%), and sign-off's slack
and electrical checks gave setup +47.6 ps, hold +8.6 ps and two pins over
the slew limit (the inputs of two through-bus repeaters in the first
channel, 336 and 325 ps against 320 ps). Being built at two thread counts,
it is a pointer, not a layout that repeats.

The extraction rules gave the largest cut with timing in reach; their
misses went with the hold and slew margins of the repair, at the price of
hold buffers over the aim. The through-bus
wants a stronger launch driver in its first stage's fence, and ``scan_en``
a tree of larger buffers.
