Top-level clock tree and global route
=====================================

The top was taken from placement through the clock tree to global routing
with the partition's views of its routed database. The stages are
``make top-place-groute`` (a global route of the placed top alone, which
keeps its database and draws the congestion map), ``make top-cts`` and
``make top-groute``. A pass through all of them takes about three minutes
on 6 threads. Nothing was detail-routed.

Congestion of the north strip
-----------------------------

The global route of the placed top from the committed floorplan (a 27 um
north strip) ended with 15,514 tracks of overflow on 13,994 gcell edges.
Of these, 14,728 were horizontal, on M4 (6,805), M6 (4,392) and M2
(3,531). All of it lay between y = 145 and 181 um and x = 140 and 320 um,
that is in the strip and the top of the partitions below it. A typical
entry of the congestion report reads::

   violation type: Horizontal congestion
        comment: capacity:21 usage:28 congestion:7
        bbox = (288.4200, 152.1900) - (288.9900, 152.7600) on Layer -

We counted the horizontal route guides that cross vertical cut lines in
the strip and traced each net through its buffers to the units at both
ends. Every cut from x = 180 to 280 um carried 1,000 to 1,100 wires inside
the strip, and the router had moved about 150 more onto M6 over the
partitions. At x = 200 um they were:

.. list-table::
   :header-rows: 1

   * - Source and destination
     - Wires across the cut
   * - crossbar slots to the queues
     - 290
   * - wiring inside queue 1
     - 134
   * - slice pins to the drain merge and the spill buffer
     - 159
   * - spill buffer to and from bank 0
     - 104
   * - configuration, inside and to the hash units
     - 110
   * - ingress, hash and the rest
     - about 270

The floorplan had sized the strip for 690 nets on M4 and M6 alone. With
M2 the strip offers about 42 tracks per um after the router's 25% reserve,
so 27 um held some 1,140 tracks for about 1,250 wires. The strip's fences
were also 63 to 67% full after placement, over only the 213 um of the
partition row.

.. image:: hacc_top_congestion_before.png
   :width: 600

The map shows the overflow of each gcell (blue to yellow for 1 to 4 or
more tracks over) on the 27 um floorplan, with the partitions and spill
banks in grey.

Fixes
-----

Each change was judged by a global route of the placed top, most of them
without timing so that the runs compare. The figures are overflow tracks.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after placement
     - What we read
   * - none (27 um strip)
     - 15,514
     - the cut counts above
   * - strip 35.1 um
     - 2,275
     - 80% of what was left in the queue band, at x = 260 to 300
   * - postings and candidates on every fourth M5 track
     - 2,051
     - the drain merge stayed at x = 306 (median), 70 um east of the middle
   * - drain merge fenced at the middle
     - 5,277
     - streams from all slices met the drain's own 330 crossing wires
   * - strip 40.5 um, drain fence 67.5 um wide
     - 1,041
     - streams of slices 0 and 1 to the spill buffer ran past slice 2
   * - spill buffer fenced with the drain (merge fence)
     - 922
     - M4 carried 40% of the rest
   * - M5 straps at 5.4 um in place of 2.16 um
     - 68 (44.55 um strip)
     - the router counted 10% more M4 and 9% more M3 tracks

The M5 straps at a 2.16 um pitch had a via stack to the rails at every
crossing, which cut through the M3 and M4 tracks. At the platform's 5.4 um
the rails carry their current up to 2.7 um further, which at the strip's
power density adds well under 1 mV of drop. The IR check has not been run
on the new grid.

After the clock tree the same 44.55 um strip overflowed again, by 1,584
tracks: the tree and about 3,300 hold buffers add some 4% of wiring to a
strip that was already near 100%, and the global-route repair then added
9,900 buffers against long wires. The strip is now 54 um, 24.3 um for the
queues and 29.7 um for the other units. We also let clock nets use M2 and
M3 (570 tracks less in the 44.55 um strip), gave M6 and M7 a reserve of
15% in place of 25%, since in the strip they carry only long straight wires
and no cell pin, padded the drain merge's cells by a site on each side, and
let the merge fence reach down over the middle channel into the queue band.
The merge fence holds the drain merge and the spill buffer under the
``cand_*`` pins, so that no cut carries the streams of more than two slices.

The outline is 521.10 x 208.44 um (2.50:1). The channels stay 11.99 um,
the partitions stand in one row and every pin is on its edge (the project's
floorplan check passes). The side columns are 152 um wide and nearly
empty. The bumps now cover four rows of the die, so the committed copy of
the supply points is out of date.

Clock tree
----------

The tree builder placed every new buffer inside a fence of its sinks. With
the fences in place the trunk of ``clk`` started at the die's west edge,
at (6.6, 152) um, and the tree had 555 ps of skew. The fences are now
lifted before the tree is built and drawn again before the repair, and the
skew is bounded to 30 ps so that port registers stay near the mean
arrival. LVT buffers brought the slow corner's latency down from about 540
to 350 ps. The clock muxes moved from the south strip to the north strip,
each beside the clk pin that it feeds, because clk enters at the north edge
and every clocked domain but the test logic lies there. Only the scan
phases now cross the die.

.. list-table::
   :header-rows: 1

   * - Figure (global-route wires)
     - SS
     - FF
   * - mean arrival at the top's registers
     - 383 ps
     - 238 ps
   * - arrival at the partitions' ``clk`` pins
     - 168 to 205 ps
     - 96 to 122 ps
   * - partitions' own insertion delay (views)
     - 150 to 195 ps
     - 86 to 108 ps
   * - arrival at the spill banks' clock pins
     - 319 to 383 ps
     - 209 to 249 ps
   * - worst hold slack into the banks
     - 
     - +24 ps

The partitions' registers therefore see clk some 25 to 30 ps before the
top's registers. The banks are clocked 10 to 30 ps before the mean. We did
not hang them on an earlier branch of the tree, because their inputs met
hold with 24 ps to spare at FF: the staging registers stand at the middle
and their wires to the corners are long. ``tck`` has a tree of 11 buffers
(1.4 ps skew) and ``scan_clk`` one of 4 (0.2 ps). The scan phases reach
the muxes through the same tree as clk and were not timed here.

Hold repair may use the kit's delay cells, and it aims at -1 ps on top of
the 10 ps hold uncertainty of the constraints. At +5 ps it also padded
every end that met hold narrowly (2,650 buffers for 178 ends), and hold
buffers came to 9.5% of the cell area. They are now 3,855 cells, 306 um2,
6.4% of 4,757 um2.

Result at global route
----------------------

Timing is from the global-route wires, one corner a session, with the
functional constraints read again on the routed wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (27 um strip, placed)
     - After (global route)
   * - overflow tracks, placed top
     - 15,514 on 13,994 edges
     - 0
   * - overflow tracks, after the tree
     - not routed
     - 2 (flow), 3 and 1 (fresh routes at SS and FF)
   * - setup WNS / TNS, SS
     - +32 / 0 ps (ideal clocks)
     - -6.3 / -6.3 ps
   * - hold WNS, SS
     - +14 ps (ideal clocks)
     - +12.7 ps
   * - setup WNS, FF
     - not timed
     - +262.7 ps
   * - hold WNS / TNS, FF
     - not timed
     - +5.4 / 0 ps
   * - standard-cell area
     - 4,980 um2
     - 4,757 um2

The last overflow is one track on each of three gcell edges in the queue
band above slice 2 (x = 290.7 um, y = 167 to 170 um). Each still has free
tracks beyond the reserve::

   comment: capacity:18 usage:19 congestion:1
   bbox = (290.7000, 167.0100) - (291.2700, 167.5800) on Layer -

The one failing setup path runs from ``u_slice0``'s drain data through the
drain merge's selection and compare into ``drain_ready_q[0]``. Between runs
that differed only in the floorplan, the worst setup slack at SS moved
between -58 and +21 ps, on this path or on the configuration registers'
paths into the ingress, whose gated clock branches arrive up to 150 ps
apart.

.. image:: hacc_top_congestion_after.png
   :width: 600

Open points
-----------

We stopped at global route, because three gcell edges stay one track over
the reserve and setup misses by 6 ps at SS. Detailed routing was not run,
so the smaller reserve on M6 and M7 is not yet confirmed. Not checked:
shift and capture modes, the phase separation at the registers, IR drop on
the new M5 pitch, the partitions' flat timing across the boundary and the
spill banks in shift. The flow's own constraints leave ``scan_en`` free at
1.25 ns, and its path into the partitions' ``scan_en`` pins misses by
300 ps there. That path is out of every sign-off mode but shift, where
the period is 10 ns. The supply points in the sign-off configuration must be
copied again from the new grid.

Detailed routing
----------------

A first detailed route of this layout stopped at once: the router found no
access point for 807 pins of the partitions, because their north-edge pins
stand on the partition's own M5 tracks (0.012 um plus a multiple of
0.048 um from its origin) and the 11.988 um channels put each partition at
a fraction of that pitch on the top's grid. With channels of 11.976 um the
distance from one partition to the next is 56.256 um, a whole number of
pitches, and the first partition is placed on the pitch too. The rerun on
commit d1d4c4d gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - overflow after the clock tree's global route
     - 1 gcell edge, one track over the reserve
   * - setup WNS, SS / FF, global-route wires
     - +11.8 / +352.4 ps
   * - hold WNS, SS / FF
     - +21.3 / +5.2 ps
   * - detailed route
     - 0 violations, 0 antenna violations, 4 s on 6 threads

Timing on the routed wires and sign-off of the top have not been run at
this point.
