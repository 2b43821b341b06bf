Partition outline of four bank columns
======================================

The die area goal of the top (at most 65,000 um2) asks for a partition that
is wide and short, so that the row of four spans a die near 2.5:1. The
earlier partition, two columns of four banks facing one middle, was
44.28 x 142.02 um and made the top 521.2 x 208.4 um. We rebuilt the
partition with the banks in four columns of two. Each trial below was
judged at global routing after the clock tree, on the same synthesized
netlist (4,332 cells), with the router holding back 10% of every track.

Register files block M1 to M4 over their whole area, and the partition
routes on M1 to M5, so east-west wires can cross a bank column only north
or south of its banks. That decided the shape.

.. list-table::
   :header-rows: 1

   * - Trial
     - Core (um)
     - Setup after tree (ps)
     - Overflow (tracks)
     - What global routing showed
   * - Halves side by side, each with two columns facing a middle of
       22 um, inner columns back to back, north strip 8.1 um
     - 77.92 x 75.33
     - +83 at placement
     - 10,124
     - 691 nets must cross the inner columns, over 294 tracks; the placer
       had put the compare logic of all eight slots into the west middle
   * - As above, with a waist of 5.4 um between the bank rows
     - 72.68 x 80.73
     - +24.8
     - 2,806
     - 631 nets across 524 tracks
   * - Waist, each half's slot logic fenced into its middle for global
       placement
     - 72.68 x 80.73
     - +40.3
     - 6,337
     - 726 nets across 547 tracks; the shared logic and registers went to
       the strips, and every half reached them
   * - Waist and a spine of 5.4 um between the inner columns
     - 74.09 x 80.73
     - +32.4
     - 4,844
     - 659 nets across 509 tracks
   * - Spine, with the halves fenced
     - 74.09 x 80.73
     - +19.2
     - 8,541
     - 821 nets across 528 tracks
   * - Inner columns facing a central spine of 23.4 um, outer columns
       facing side channels of 8.64 um, waist 5.4 um
     - 74.09 x 80.73
     - +17.8
     - 1,115
     - no cut short of tracks; the crowded gcells lay in the waist
   * - As above, waist 8.1 um
     - 71.71 x 83.43
     - +19.0
     - 44
     - detailed routing clean

A slot's merge, compare and add read only its own bank, but the select,
the hit score, the write and bypass registers and the drain's beat
multiplexers read all eight. A count on the placed trial with the waist
found 585 nets across the partition's centre line: 256 bank outputs, 85
of the table's input multiplexers, 84 of the probe and 55 of the drain,
whose multiplexer cells combine slots of both halves. Fencing each half's
own logic made it worse, because the shared logic then stood apart from
both halves. The shape that routed puts four banks' pins and the shared
logic in one spine, as the earlier partition had one middle, and leaves
only the two outer columns' slots to cross over the waist and the north
strip.

Clock branches of the banks
---------------------------

The sixteen bank clock gates first hung on one branch buffer behind the
tree's first stage. Spread over four columns, that branch carried 60 fF
and clocked the banks 90 ps after the flops (slow corner), which the read
path lost. One branch buffer for each column, on the clock port beside
the tree's first buffer, brought the banks back ahead of the flops:
setup at the slow corner rose from +25.7 to +30.3 ps.

Hold
----

With hold repaired to 15 ps, sign-off found the fast corner 1.4 ps short on
one path, from ``scan_in[0]`` to the first flop of chain 0. Repair to 25 ps
added 739 hold buffers (320 before), the bank pin channels crowded, and
detailed routing ended with 290 faults. At 20 ps repair added 430 and the
partition routed clean. The flow's own reports of that layout, on
extracted wires:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold FF (ps)
   * - func
     - +68.9
     - +15.8

The final outline is 73.872 x 85.59 um (6,323 um2), with the core at
71.712 x 83.43 um. Sign-off figures of this layout are in
:doc:`slice_route`.
