Power and area recovery
=======================

Release 1.2 changes the top alone: its north strip is parted at the drain
merge, the phase generator stands in a fence at the middle of the south
strip, and a repair stage on the routed database mends the last hold and
slew misses. The partition and the RTL are those of release 1.1. A change
of the RTL that reads fewer register-file words was built and signed off on
the partition, and is held back from main (commit 5101bd7): it
failed the mutants bar with the bench, which this job keeps locked.

The release 1.2 figures are from the top's record run (commit f3b444a)
beside the partition's sign-off run of the same layout as release 1.1;
release 1.1's from its record run (commit 51ad7e6).

Power at the sustained workload
-------------------------------

.. list-table:: Sign-off's power check at TT
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
     - Deep-line flag (branch, not released)
   * - a partition: register files' Liberty power
     - 12.93 mW
     - 12.93 mW
     - 11.11 mW
   * - a partition, with the fixed 12.0 mW of its register files
     - 26.22 mW
     - 26.22 mW
     - 24.35 mW
   * - the top's own instances (spill RAMs' Liberty power among them)
     - 21.61 mW
     - 20.36 mW
     - not run on that top
   * - the block (four partitions, the top, the spill RAMs' 1.6 mW)
     - 128.08 mW
     - 126.83 mW
     - 
   * - the block less the macros' fixed figures (49.6 mW)
     - 78.5 mW
     - 77.2 mW (-1.6%)
     - about 69.8 mW with release 1.2's top figure

The job's target is 70.6 mW or less for the last row, and release 1.2
misses it: the top's own power fell by 1.25 mW, with its buffers. Of the
78.5 mW, 56.3 mW is the macros' own Liberty power, nearly all at the
register files' read clocks, which Liberty charges on every edge, so the
target needs fewer bank reads. The deep-line partition with release 1.2's
top would come to about 69.8 mW (an estimate from the two runs' figures;
that pair was not built).

Fewer bank reads
~~~~~~~~~~~~~~~~

Every probe reads the same line from all eight banks. At the sustained
workload a line holds about four entries, and entries fill a line from
slot 0 up, so many of those words are empty slots. Two changes of the RTL
were built, each with the bench unchanged and passing on the RTL and on
the final netlists; the power report above is their reason.

.. list-table:: Bank reads in the workload run (``test=workload``, counted in a copy of the bank wrapper with edge counters, all four partitions)
   :header-rows: 1

   * - RTL
     - Bank reads
     - Bank writes
     - Partition utilization (routed)
     - Partition sign-off
   * - release 1.1, every bank read
     - 201,856
     - 25,440
     - 51.5%
     - PASS, 26.22 mW
   * - count of entries a line (3 bits, 384 flops), commit f9042fb
     - 147,146
     - 25,440
     - 56.3%
     - every check passed (record aside), 23.10 mW, setup +39.4 ps, hold
       +18.1 ps
   * - deep-line flag (1 bit, 128 flops), commit 6c63346
     - 169,411
     - 25,440
     - 53.3%
     - every check but the mutants passed, 24.35 mW, setup +98.0 ps, hold
       +15.8 ps

The count's 384 flops and their select took the partition to 56.3%
utilization, against the 52% (within 2 points) that the floorplan holds
on a die that the area goal keeps at 6,323 um2. The flag (``hacc_deep_lines``:
an insert into slot 5, 6 or 7 sets it, a sweep or clear of the line resets
it, and a probe reads banks 5 to 7 only for a flagged line) kept 16% of the
reads off at 53.3%, with its flops in the south of the partition's spine
and 15% of the tracks held back from global routing (at 10% the detailed
router left about 300 faults where the waist crosses the inner bank
columns). Its partition failed sign-off's mutants check, 24 of 30 caught
against 85%: five survivors change the flags' write select or force a
bank's read enable, and no bench run told them apart. Two of them only
read more banks than needed, which no functional test can see; the others
drop a flag, so that a later posting would miss an entry in slot 5 to 7.
A test that fills a line past slot 5 and then hits those entries is the
step before the change can be released, and the bench is locked for this
job.

Clock gates
~~~~~~~~~~~

``make clock-power`` reads each level's sign-off run and gives its own
power by part and the share of cycles each clock gate is open. In the
partition of release 1.1 every bank read gate is open on 59% of the cycles
and every write gate on 7%; the probe's compare and write gates on half of
them, its spill gate never in this workload. With the deep-line flag the
read gates of banks 0 to 4 were open on 57 to 39% of the cycles and those
of banks 5 to 7 on 28 to 20%. The clock tree and its gates are 1.5% of the
partition's own power. In the top of release 1.2 the clock tree and its 64
gates are 9.2% of its own 20.36 mW; the ingress, hash and crossbar source
gates are open on half the cycles (the postings' rate), the queues' entry
gates on 6 to 8%, the drain's on 4 to 8% and the configuration rows' on
0.3%, and the spill stages' gates never in this workload. The registers
(3.28 mW) are mostly behind those gates already. No ungated register group
with a large share was found, so no gate was added; the bank gates keep
their early branch.

Size and threshold by slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make recover-power`` (flow/checks/recover_power.tcl) runs the resizer's
power recovery on each routed level of release 1.2, with setup held at the
job's floor of +20 ps at SS, the flow's own list of cells kept out, and
power at TT with the activity of sign-off's workload run (read from the
release build's sign-off runs). It changes no database: its wires are not
routed again and hold is not judged, so its figures are an upper bound of
what such a stage could give.

.. list-table:: ``make recover-power`` on the layouts of release 1.2
   :header-rows: 1

   * - Level
     - Cells changed
     - Setup at SS, before and after
     - Power of the level's instances at TT, before and after
   * - hacc_slice
     - 440 of 20,769 (downsized inverters, buffers and XORs; full adders
       and inverters to a higher threshold)
     - +69.2 ps, +20.8 ps
     - 14.247 mW, 14.241 mW (-0.04%)
   * - hacc_top
     - none
     - +26.9 ps, +26.9 ps
     - 20.910 mW, 20.910 mW

Neither level gains anything worth a stage. Leakage is not where the power
is: in sign-off's instance tables of the release build the partition's
standard cells leak 0.003 mW at TT (its register files 1.03 mW, which
their view fixes) and the top's 0.010 mW. The partition's cells that could
be made smaller carry little of its power, which the register files' clock
pins hold. The top's cells already stand at the smallest sizes that its
flow allows: an earlier version of the script (not kept), which set no
cells aside and took a uniform activity, changed 11,414 cells of the top
on the same layout, most of them to the ``xp`` sizes and the delay cells
that the flow keeps out, for 1.2% less of the top's power by its own
estimate at SS and setup down from +27.8 to +20.2 ps. No stage of this
kind was added.

The top's floorplan and its last repair
---------------------------------------

The top's north strip had one fence over both sides of the drain merge.
With the deep-line partition's views the placer split the ingress and the
hash units across the merge, and their one-cycle paths from the post_*
pins through the hash back into the ingress's credits crossed it: setup
-180 ps at placement and -172 ps at global route. A dozen gates of the
top's own logic stood in the side columns, outside every exclusive fence,
and one path from the configuration to the MBIST sequencer crossed the
die twice. The strip is now parted at the merge: west of it, under the
post_* pins, the ingress, the hash units, the crossbar's sources, the
configuration and the top's own gates; east of it the MBIST units and the
reset synchronizers.

On release 1.1's partition the parted strip failed the project's shift
phase check: the phase generator stood at the east end of the south
strip, phase 1 ran the width of the die along it and up the west side
column through a dozen small repair buffers to slice 0's clock mux, about
280 ps after phase 2 at SS, and the gap from phase 1 to phase 2 was
1,491.6 ps against 1,500. The generator now stands in a fence of 40 um at
the middle of the south strip, and the smallest gap is 1,673.2 ps.

That layout still missed by a little: hold +2.5 ps at sign-off (paths into
the configuration's response registers and the post_data inputs), -1.5 ps
in the flat timing at FF on two ends, and one pin 12 ps over the slew
limit (``u_spill/load_slew32403/A``, driven by a full adder across the
strip). A new stage between detailed routing and fill (flow/hacc_top/eco.tcl)
extracts the routed wires, repairs hold to +6 ps with the kit's delay
cells, and makes stronger or buffers each driver whose load sees more than
90% of the slew limit. Only the new and resized cells move, and only their
nets are routed again. It added 103 delay cells and one buffer and resized
244 cells, and routed clean. A first version repaired slew with the
resizer over the whole design: it added 1,700 buffers for long wires that
met the limit, and the router was left with 6,000 faults. Aiming the hold
repair after global routing at +2 ps instead gave hold +6.6 ps at global
route but 5,522 hold buffers (7.4%) and 22,651 buffers and inverters.

.. list-table:: hacc_top, buffers and inverters by cause (``make buffer-causes``), count and area in um2
   :header-rows: 1

   * - Cause
     - Release 1.1
     - Release 1.2
     - Parted strip, deep-line partition (branch)
   * - through-bus repeaters
     - 1,632 (190.4)
     - 1,632 (190.4)
     - 1,632 (190.4)
   * - port buffers
     - 1,685 (123.4)
     - 1,682 (121.5)
     - 1,685 (124.5)
   * - clock tree
     - 606 (116.3)
     - 448 (94.0)
     - 686 (109.8)
   * - setup and electrical repair
     - 10,934 (1,123.1)
     - 9,694 (855.6)
     - 9,294 (854.9)
   * - hold repair
     - 4,333 (327.8)
     - 2,536 (180.0)
     - 2,492 (187.9)
   * - from synthesis
     - 3,837 (179.9)
     - 3,862 (177.3)
     - 3,862 (178.5)
   * - all buffers and inverters
     - 23,027 (2,061.1)
     - 19,854 (1,618.8)
     - 19,651 (1,646.0)
   * - logic cells
     - 37,609 (5,254.8)
     - 34,372 (4,802.0)
     - 34,137 (4,824.1)
   * - hold buffers, share of logic area
     - 6.24%
     - 3.75%
     - 3.89%

.. list-table:: hacc_top, hold buffers by class (``make hold-classes``)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - port paths, ``feat_in``
     - 1,546
     - 1,194
   * - port paths, ``post_data``, ``post_valid``, ``cand_ready``
     - 445
     - 274
   * - scan paths in shift
     - 1,719
     - 918
   * - registers, clk to clk
     - 623
     - 150

The job's target for the top was 15,500 buffers and inverters or fewer;
release 1.2 has 19,854 (14% under release 1.1), and the target stays
missed. The setup and electrical repair is still the largest cause: the
crossbar's slot words run to all four queues along the strip (fanout 27,
about 200 um), the through-bus's first hop crosses the first partition
(about 95 um from the first stage's output inverter), and the partitions'
drain and spill streams run up to 150 um to the merge. The partition is
that of release 1.1, and so are its buffers (1,991, 142.3 um2;
runs/buffers.rst).

Margins against the job's floors
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Floor
     - Release 1.1
     - Release 1.2
   * - setup at SS, every mode (sign-off)
     - +20 ps
     - partition +86.1, top +57.1 ps
     - partition +86.1, top +33.9 ps
   * - hold at SS and FF, every mode (sign-off)
     - +5 ps
     - partition +16.3, top +4.1 ps
     - partition +16.3, top +5.6 ps
   * - flat timing across both levels, every mode at SS and FF
     - 0
     - setup +57.9, hold +1.5 ps
     - setup +30.4, hold +0.3 ps
   * - hold buffers, share of each level's logic area
     - 6%
     - partition 4.74%, top 6.24%
     - partition 4.74%, top 3.75%
   * - shift phase gap at the flops
     - 1.6 ns
     - 1,633.9 ps (SS)
     - 1,673.2 ps (SS)
   * - IR, 5% under each level's limit, at both workloads
     - 0.285% partition, 1.995% top
     - partition 0.11%, top 1.46%
     - sustained workload: partition 0.09% VDD and 0.11% VSS, top 1.46%
       and 1.23%; shift workload (release build): partition 0.04% a rail,
       top 0.75% and 0.63%

Release 1.1: where the power and the buffers went
--------------------------------------------------

Power at the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Trial layouts of the top on the new partitions
----------------------------------------------

Each rebuilt the top from synthesis at 8 threads on the views of the
partition named (count: the count of entries a line; flag: the deep-line
flag; both in the section above); the top's synthesis reads the partition's timing view, so
a new partition gives a new top netlist. Sign-off figures are from its
slack, electrical and clocks checks alone.

.. list-table::
   :header-rows: 1

   * - Partition, top change
     - Result
   * - count of entries a line; release 1.1 flow
     - global route setup -6.1 ps, hold -6.5 ps; routed 21,249 buffers and
       inverters (hold 4,462); sign-off setup +39.2 ps, hold +6.1 ps. Not
       taken: the partition's utilization (56.3%)
   * - count; the extraction rules in every step (as in the release 1.1
       trials)
     - global route setup -92.3 ps: the repair had built the crossbar's
       slot words as chains of ten BUFx2, priced by the rules as upper-layer
       wires, and their launch registers came 140 ps after the capture
       ones; 19,591 buffers and inverters routed. Not taken
   * - count; the through-bus's first stage one tree level earlier (the
       tree buffer above its 19 leaf buffers taken out)
     - ``feat_in`` hold buffers 1,514 to 1,495, all hold buffers 4,462 to
       4,755: the 19 leaves then hung on one net along the 150 um column,
       their input slew rose and each leaf took 63 ps at FF, so the stage
       was not earlier. Not taken
   * - count; the same with the leaves on BUFx24
     - each leaf 101 ps at FF; ``feat_in`` hold buffers 2,340. Not taken
   * - deep-line flag; release 1.1 flow
     - placement setup -179.9 ps (configuration to MBIST sequencer through
       top-level gates in both side columns), global route -171.7 ps
   * - flag; the top's own gates fenced in the north strip
     - placement -736 ps: the ingress east of the merge, the hash units west
   * - flag; the ingress and the top's gates west of the merge, the rest
       east
     - global route -191.8 ps, from post_data through the hash units (east)
       back into the ingress's credits
   * - flag; the ingress and the hash units west, the rest east
     - global route setup +30.1 ps, hold +2.3 ps; 21,419 buffers and
       inverters; sign-off hold +2.8 ps at FF, under the +5 ps floor. Not
       taken
   * - flag; the ingress, the hash units, the crossbar's sources, the
       configuration and the top's gates west, the rest east
     - placement +91.5 ps; global route setup +8.1 ps, hold +4.7 ps;
       19,651 buffers and inverters (hold 2,492, 3.9%); sign-off setup
       +55.2 ps, hold +6.4 ps; the project's checks passed (flat timing
       setup +43.8 ps, hold +6.3 ps; phase gap 1,521.9 ps at SS). Held
       back: the partition failed the mutants
   * - release 1.1's partition; the same parted strip
     - placement -9.1 ps; global route setup +1.4 ps, hold -0.3 ps;
       20,227 buffers and inverters (hold 3,098, 4.7%); sign-off setup
       +32.4 ps, hold +3.3 ps; shift phase gap 1,491.6 ps at SS, which
       fails the project's check
   * - release 1.1's partition; the parted strip with the hold repair
       aimed at +2 ps
     - global route setup +4.5 ps, hold +6.6 ps; 22,651 buffers and
       inverters (hold 5,522, 7.4%). Not taken
   * - release 1.1's partition; the parted strip, and the phase generator
       in a fence at the middle of the south strip
     - placement +99.4 ps; global route setup -9.0 ps, hold +0.3 ps;
       19,750 buffers and inverters (hold 2,433, 3.63%); phase gap
       1,673.2 ps at SS (all phases pass); sign-off setup +36.1 ps, hold
       +2.5 ps, one pin over the slew limit (``u_spill/load_slew32403/A``,
       332 ps against 320); flat timing hold in func at FF -1.5 ps on
       2 ends, which fails the project's check
   * - the same, with the repair stage on the routed database (release
       1.2)
     - 103 delay cells and one buffer added, 244 cells resized, routed
       clean; 19,854 buffers and inverters (hold 2,536, 3.75%); sign-off
       setup +33.9 ps, hold +5.6 ps, electrical checks pass; the project's
       checks pass

The top's results move a great deal with small changes of its netlist or
floorplan: the same flow gave -6.1 ps and -171.7 ps at global route on two
partitions whose views differ only in their timing. The parted north strip
keeps the units of each one-cycle path on one side of the merge, which
the single fence did not.
