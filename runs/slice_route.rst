Partition routing
=================

The partition was taken from its placement to a GDS with ``make slice-final
slice-views``, on the netlist of the first synthesis, with the flow of
commit 684201f. The whole flow from the floorplan takes a little over a minute on
6 threads, and a full sign-off run about six minutes.

Repair now works on the slow and fast corners together, from placement on.
After the tree is built the constraints are read again, so that the port
delays count from the registers' mean clock arrival, and timing and hold
are repaired to a hold margin of 15 ps.

Clock tree
----------

The tree builder made a tree of 49 buffers for the 619 flops, most of them
behind the seven clock gates::

  [INFO CTS-0901]  Latency 193.5 - 198.7 ps, skew 5.2 ps, largest slew at a register 36.5 ps, wire 1231 um

The banks are taken off the clock net before the tree and hung on a branch
of their own after it, one large buffer at the trunk and one at each bank.
The first try put a BUFx4f at each bank. The two clock pins of a bank load
that buffer with 50 fF, it took 110 ps at the slow corner, and the banks
were clocked up to 40 ps after the flops. With a BUFx16f their early and
late arrivals lie 1 to 38 ps ahead of the flops' mean at the slow corner,
and between 15 ps ahead and 10 ps behind it at the fast one. That is less
ahead than planned, but the paths into the banks are long enough, and no
hold buffer drives a bank pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, mean arrival (ps)
     - Bank clock pins, early to late (ps)
   * - slow
     - 190
     - 152 to 189
   * - fast
     - 102
     - 87 to 112

Of the 299 hold buffers left in the final netlist, 118 end at scan inputs
(SI), 95 at data inputs, mostly next to input ports, and 83 feed another
hold buffer. They take 23 um2, 3.0% of the cell area.

Routing
-------

Global routing with the platform's adjustment of 25% left a few gcell edges
one or two tracks over, and 15% still left one after the repair. At 10%
there is no overflow at any step. The detailed router then had 12 markers at
the west column's data pins, where it ran down the last M5 track over a
bank and dropped onto the pin from there, too close to the bank's M4
obstruction::

  violation type: Metal Spacing
    srcs: net:net1014 inst:u_table/g_bank\[3\].u_bank/u_macro
    bbox = (9.3400, 11.4240) - (9.3970, 11.4480) on Layer M4

A 0.1 um strip of M5 along each bank's pin edge is now blocked, and the
route ends with no violation. ASAP7 has no antenna rules, and check_antennas
finds nothing.

The first sign-off run failed lvs with 157 n-wells that reach no tap. The
filler placer kept out of the half-density bands beside the bank pins, so
the middle rows were broken between the taps at their ends. The bands are
removed before fill, and every row is now closed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow, func (ps)
     - Hold, fast, func (ps)
     - Hold buffers
     - Cells
     - Cell area (um2)
     - Overflow
     - DRC
   * - placement, ideal clocks
     - +87
     - not timed
     - 0
     - 5,371
     - 729
     - not routed
     - not routed
   * - clock tree, after repair (estimate)
     - +51
     - +15
     - 339 inserted
     - 
     - 
     - 
     - 
   * - global route, after repair (estimate)
     - +54
     - 
     - 39 inserted
     - 
     - 
     - 0
     - 
   * - first sign-off run (hold margin 10 ps)
     - +56
     - +1.8
     - 
     - 
     - 773
     - 0
     - 0
   * - final, sign-off
     - +65
     - +11.5
     - 299
     - 5,807
     - 774
     - 0
     - 0

Sign-off slack of the final layout by mode and corner, with the flow's own
report on the same extracted wires in brackets:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +65 (+58)
     - +181 (+150)
     - +218 (+195)
     - +37 (+37)
     - +20 (+22)
     - +11 (+12)
   * - shift
     - +363 (+320)
     - +431 (+400)
     - +468 (+445)
     - +37 (+37)
     - +24 (+23)
     - +14 (+14)
   * - capture
     - +363 (+320)
     - +431 (+400)
     - +468 (+445)
     - +37 (+37)
     - +24 (+23)
     - +14 (+14)

TNS is 0 everywhere. The worst setup path runs from a bank's read data to
the probe's score register (``u_probe/write_score_q``), and the worst hold
ends at a chain's first scan input. Port skew is 7 ps against the 62.5 ps
allowed, the clock slew at the registers 25 ps, and the static drop 0.24%
on VSS (limit 0.3%), worst at the bank buffer in the north-west corner.
Utilization is 51.8%, and SLVT is 1.6% of the cells.

Every layout, timing and deck check passes. The verdict is SIGNOFF OPEN:
coverage (85.8% of lines, 78.5% of branches), mutants (21 of 30 caught) and
the record still fail, none of them in the layout, and each has its row
among the open items. Bank timing rests on
the typical-only view with its 10% derate, so the paths through the banks
are estimates. DRC ran on 36 of the 75 windows of the die, and flat timing
inside the top has not been tried.

Register files behind clock gates
---------------------------------

The top's first sign-off run showed each partition charged with 49 mW, 35
of it the register files' Liberty energy on clock edges that neither read
nor wrote. Each port of a bank now has a clock gate of its own in the RAM
wrapper (commit 234df1f). The bank branch of the tree drives the sixteen
gates directly, sized ICGx5 and placed beside the banks' pins; a first
layout with a bank buffer ahead of each pair of ICGx3 gates clocked the
banks 68 ps after their flops and lost 46 ps of setup on the path from a
bank's read data to the probe's score register.

The partition's full sign-off run with ``--record`` (layout of commit
a8e1e45) gives SIGNOFF PASS, every check passing (signoff_hacc_slice.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the gates
     - With the gates
   * - setup / hold, worst mode and corner
     - +65 / +11.5 ps
     - +66 / +8.9 ps
   * - power at the workload, of it in the register files
     - 49.0 mW, 47.7 mW
     - 26.2 mW, 25.0 mW
   * - static drop (limit 0.3%)
     - 0.24%
     - 0.13%
   * - cell area
     - 774 um2
     - 772 um2

In the test modes the gates are held shut, so the register files' clock
pins are unclocked there; sign-off's constrained check passes, and the
project's flat timing lists those pins and allows no other.
