Top-level placement
===================

The top was placed with the partition's views from the placed partition
(commit e49dff3). The figures are from the flow of commit 5068c4e; the
run takes under a minute on 8 threads.

The die is 453.6 x 181.44 um (2.50:1). The four partitions and their three
channels of 11.99 um span 213 um, so the side columns are about 118 um wide
and mostly empty. A first try with a north strip of 18 um, as the plan
proposed, showed heavy overflow in a global-route probe, because about 690
nets run east to west along it. The strip is now 27 um: queues in its lower
12.15 um above their partitions, the other units above them.

Three groups were moved out of the strips that the plan gives them, each
after a placed timing report showed the cause:

.. list-table::
   :header-rows: 1

   * - Group
     - Moved
     - Why
     - Worst slack before
   * - reset synchronizers
     - south strip to north strip
     - the reset assertion crossed the die twice
     - -84 ps
   * - spill arbiters and the spill MBIST engine
     - corners to north strip
     - the arbiters share the bank-full state and crossed the die three times
     - about -270 ps
   * - MBIST sequencer
     - south strip to north strip
     - it reads every slice's done and fail pins and holds post_ready
     - -75 ps

The through-bus gets seven fixed repeaters per bit (3,808 in all), about
56 um apart, after a run without them missed by about 40 ps on the bus.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps and macros aside)
     - 35,916, of them 5,657 flops and 17,808 buffers
   * - taps and end caps
     - 9,285
   * - threshold mix
     - LVT 18.0%, RVT 82.0%, SLVT 0%
   * - scan chains of the top's domain
     - 8, of 698 or 699 flops
   * - worst setup slack, SS, func, ideal clocks
     - +32 ps (TNS 0), worst hold +14 ps

The worst paths now run from ``u_slice3``'s drain outputs into the drain
merge's packing registers. Half of the top's cells are buffers: the bus
repeaters, 1,565 port buffers and repair buffers on the long north-strip
nets. The global-route probe of the earlier run still showed an overflow of
15,855 with 4% of the die above capacity, all in the north strip, so
routing the top is the first open item. The partitions count here by their
slow-corner timing view, so the top's slack leaves out paths inside them.

.. image:: hacc_top_placed.png
   :width: 600
