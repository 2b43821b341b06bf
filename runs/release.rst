Releases
========

Release 1.3.2
-------------

Commit 36c194a. Release 1.3.2 mends two faults of the test controllers
across ``rst_n`` (runs/bench.rst, MBIST across rst_n) and lays the top out
again from its RTL with the committed flow, with no ECO. The sequencer
refuses a start bit that is high when ``rst_n`` ends, the TAP takes fail
and refused into its own registers with the synchronized done, and done
rises again only once the TAP has seen it low. The partition's RTL,
constraints and flow are release 1.3.1's. The top's figures were recorded
with ``--record --only`` of the checks that make them (lock, size,
placement, routing, slack, exceptions, constrained, sdc and bench, and
bench at the partition for the bench's new figure) on the working build of
36c194a's inputs. The top's power figure of the record stays release
1.3.1's (117.714 mW), because the top's power check counts each partition
with the partition's whole sign-off run, which had not finished when the
record was taken; a partial run of the top gave 20.24 mW, its own part
alone. A clean checkout of 36c194a, with an empty build folder linked under
/var/cache and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release``
once: ``make signoff: PASS`` in 241 min, beside other runs on the machine (CI and sign-off runs of the working tree among them). That
checkout has no copy of the specification's lock beside it, so sign-off's
lock check was not applicable there; run in the working tree it passes at
both levels.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of hacc_slice
     - SIGNOFF PASS, 28 checks, record 17 of 17; power 24.35 mW, setup
       +98.0 ps, hold +15.8 ps (all equal to the record); mutants 30 of 30
       and 18 of 20; coverage 100% of lines and branches; gatesim 24 of 24
   * - sign-off of hacc_top
     - SIGNOFF PASS, 30 checks, record 18 of 18; block power 117.64 mW
       (recorded 117.71), setup +45.9 ps (func SS), hold +5.9 ps (func FF);
       crossings 11 of 11 with the TAP's sample of done as a synchroniser;
       IR 1.35% VDD and 1.14% VSS; mutants 29 of 30 and 20 of 20 (the
       survivor is 27, the spill arbiter's pointer); gatesim 24 of 24
   * - flat timing, both levels' netlists
     - every mode at SS and FF at or above zero: func setup +38.7 ps (SS),
       hold +6.4 ps (FF); shift and capture setup +158.9 ps, hold +6.4 ps
   * - cell mix and hold buffers
     - SLVT 11.21% of the partition's cells, 0% of the top's, 5.22% of the
       whole; hold buffers 4.74%, 3.75% and 4.17% of the logic area
   * - shift phases at the flops
     - passed against the 1.6 ns floor: the closest pair is phase 1 to
       phase 2, 1,623.9 ps at SS and 1,827.7 ps at FF
   * - inputs on nets built on purpose
     - passed: 12,845 inputs on 5,126 dont-touch nets, worst 219.6 ps at SS
       against 288 ps
   * - routed floorplan
     - passed: outline 2.50:1, channels 11.95 um, 8 chains of 793 to 794
       scan flops at the top and 94 to 95 in the partition
   * - hand-off views, timing reports, IR at the shift workload by the
       project's script and by sign-off, scan shift, four-state reset,
       capture, MBIST and TAP simulations of the final netlists
     - every step passed; IR at the shift workload by sign-off: top 61.7
       mW, 0.76% VDD and 0.64% VSS, partition 13.78 mW, 0.04% a rail; by
       the project's script 60.98 mW, 0.445% VDD and 0.403% VSS across both
       levels; the TAP bench of the final netlist refuses a start held
       across ``rst_n`` in a run (8'h81)

Release 1.3.1
-------------

Commit 66d3b11. Release 1.3.1 changes no RTL. The top's tree builder no
longer copies the top's clock mux, the first strip repeater behind a
partition's drain or spill pin stands within 60 um of it, ``make
kept-slew`` holds every input on a net built on purpose to 288 ps at SS,
the phase check's floor is 1.6 ns, and the read-rule check runs in the
design's bench. The partition's layout and record are release 1.3's; the
top's figures were recorded with ``--record --only`` of the checks that make
them (lock, bench, size, placement, routing, slack, exceptions, constrained,
sdc and power) on the layout of d4571ea, which a build from an empty folder
repeats byte for byte. A clean checkout of 66d3b11, with an empty build
folder linked under /var/cache and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release`` once: ``make signoff: PASS`` in 156 min, beside other runs on the
machine. That checkout has no copy of the specification's lock beside it,
so sign-off's lock check was not applicable there; run in the working
tree, whose limit files are those of 66d3b11, it passes at both levels (2
of 2 items each).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of hacc_slice
     - SIGNOFF PASS, 28 checks, record 16 of 16; power 24.35 mW, setup +98.0 ps, hold
       +15.8 ps; mutants 30 of 30 and 18 of 20 by the design's bench, which
       now holds the read-rule check (26 of 30 in release 1.3); coverage
       100% of lines and branches; gatesim 24 of 24
   * - sign-off of hacc_top
     - SIGNOFF PASS, 30 checks, record 17 of 17; block power 117.71 mW,
       setup +66.7 ps (func SS), hold +5.5 ps (func FF); IR 1.35% VDD and
       1.14% VSS; mutants 29 of 30 and 20 of 20; gatesim 24 of 24
   * - flat timing, both levels' netlists
     - every mode at SS and FF at or above zero: func setup +65.8 ps (SS),
       hold +6.1 ps (FF); shift and capture setup +143.2 ps, hold +6.1 ps
   * - cell mix and hold buffers
     - SLVT 11.21% of the partition's cells, 0% of the top's, 5.24% of the
       whole; hold buffers 4.74%, 3.37% and 3.95% of the logic area
   * - shift phases at the flops
     - passed against the 1.6 ns floor: the closest pair is phase 0 to
       phase 1, 1,667.8 ps at SS and 1,839.3 ps at FF (release 1.3: phase 4
       to phase 0, 1,506.6 ps at SS)
   * - inputs on nets built on purpose
     - passed: 12,861 inputs on 5,126 dont-touch nets, worst 231.4 ps at SS
       against 288 ps (release 1.3: 24 above, worst 323.8 ps)
   * - routed floorplan
     - passed: outline 2.50:1, channels 11.95 um, 8 chains of 793 to 794
       scan flops at the top
   * - hand-off views, timing reports, IR at the shift workload by the
       project's script and by sign-off, scan shift, four-state reset,
       capture, MBIST and TAP simulations of the final netlists
     - every step passed; IR at the shift workload by sign-off: top 61.8
       mW, 0.76% VDD and 0.64% VSS, partition 13.78 mW, 0.04% a rail

Release 1.3
-----------

Commit e381e96. Release 1.3 brings the deep-line flags into the partition
and rebuilds the top's long wires (runs/power_round2.rst). The record of
runs/signoff.csv was taken before the release run: the partition's by a
whole run with ``--record`` (SIGNOFF PASS), the top's by runs with
``--record --only`` of the checks that make its figures (lock, bench, size,
placement, routing, slack, exceptions, constrained and sdc, then power once
the partition's run stood), which renew only those figures. A clean
checkout of e381e96, with an empty build folder linked under /var/cache,
ran ``make signoff SIGNOFF_FLAGS=--release`` once: ``make signoff:
PASS`` in 145 min, beside other runs on the machine. Its partition DEF is
byte for byte that of the working build from which the record was taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of hacc_slice
     - SIGNOFF PASS, 29 checks, record 16 of 16; power 24.35 mW, setup
       +98.0 ps, hold +15.8 ps; mutants 26 of 30 and 18 of 20 by the
       design's bench (the read-rule check is an extra bench and does not
       count at a release); coverage 100% of lines and branches; gatesim
       24 of 24
   * - sign-off of hacc_top
     - SIGNOFF PASS, 31 checks, record 17 of 17; block power 117.88 mW,
       setup +78.5 ps (func SS), hold +5.5 ps (func FF); IR 1.35% VDD and
       1.14% VSS; mutants 29 of 30 and 20 of 20; gatesim 24 of 24
   * - flat timing, both levels' netlists
     - every mode at SS and FF at or above zero: func setup +71.3 ps (SS),
       hold +6.2 ps (FF); shift and capture setup +172.9 ps, hold +6.2 ps
   * - cell mix and hold buffers
     - SLVT 11.21% of the partition's cells, 0% of the top's, 5.25% of the
       whole; hold buffers 4.74%, 3.61% and 4.08% of the logic area
   * - shift phases at the flops
     - passed against the 1.5 ns limit; the closest pair is phase 4 to
       phase 0, 1,506.6 ps at SS and 1,765.4 ps at FF, which misses the
       round's own floor of 1.6 ns at SS (below)
   * - routed floorplan
     - passed: outline 2.50:1, channels 11.95 um, 8 chains of 793 to 794
       scan flops at the top
   * - hand-off views, timing reports, IR at the shift workload by the
       project's script and by sign-off (61.8 mW, top 0.76% and 0.64%,
       partition 0.04% a rail), scan shift, four-state reset, capture,
       MBIST and TAP simulations of the final netlists
     - every step passed

The phase gap. In this layout the tree builder made no copy of the top's
clock mux, and the new phase feed (``flow/hacc_top/after_cts.tcl``) walked
back from the mux over the whole chain of repair buffers to the phase
generator, took all ten out and drove the mux straight from the
generator's inverter. Phase 0 then reached the top's registers earlier,
and the gap from phase 4 to phase 0 at SS fell from 1,673.2 ps (release
1.2) to 1,506.6 ps. The fix leaves phase 0 as placed when the mux has no
copy and stops the walk at the tree builder's buffer in front of the
copies when it has (commit ea91673). A build of that commit in the working
tree, which is not a release run, gives the closest pair as phase 0 to
phase 1, 1,683.9 ps at SS and 1,818.3 ps at FF; sign-off's slack and
electrical checks pass with setup +66.6 ps and hold +5.7 ps at the top;
flat timing reads func setup +63.2 ps and hold +6.2 ps; and the top has
14,878 buffers and inverters. Release 1.3's layout and record stand as
above, and a release run of ea91673 is still to be made.

From the top's sign-off report::

    PASS  slack        63 of 63 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 3692 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hacc_top: 31 passed; not applicable: frozen, antenna, faults

Bench cases after release 1.2
-----------------------------

The bench gained cases for full lines, late slots and the drain time of a
full table, and the flat timing now counts the port budgets as sign-off
does. Neither changes a layout. A clean checkout of commit 3200c09 (the
bench of bf7d6c5 and the flat timing's fix on release 1.2's layout
inputs), with an empty build folder linked under /var/cache, ran ``make
signoff SIGNOFF_FLAGS=--release`` once. Both final DEFs came out byte for
byte equal to those of release 1.2's release build. The bench's last case
(commit f214a37) was added while that run was under way, so sign-off's
bench, coverage, mutant and gatesim checks were run again on a clone of
f214a37 at both levels, with release 1.2's layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of
       3200c09 (about 135 min, beside other runs on the machine)
     - ``make signoff: PASS``; SIGNOFF PASS on hacc_slice (29 checks) and
       hacc_top (31 checks, record 17 of 17); every project step passed
     - as release 1.2; flat timing func setup +28.3 ps (SS), hold +5.9 ps
       (FF); partition mutants 28 of 30 and 18 of 20, top 29 of 30 and
       20 of 20 with the bench of bf7d6c5
   * - ``signoff run signoff/hacc_top.toml`` and ``hacc_slice.toml``
       ``--only lock,design,bench,coverage,mutants,gatesim -j 4``, clone
       of f214a37
     - SIGNOFF PARTIAL at both levels, every check that ran passed
     - top mutants 29 of 30 and 20 of 20, partition 28 of 30 and 18 of
       20; coverage 100% of lines and branches at both levels; gatesim 24
       of 24 at both levels; twelve runs in 5.0 s (top) and 5.5 s
       (partition)

From the top's sign-off report of the 3200c09 run::

    PASS  bench        17 of 17 items passed, 2034 s
    PASS  coverage     3 of 3 items passed, 2164 s
    PASS  gatesim      24 of 24 items passed, 2446 s
    SIGNOFF PASS hacc_top: 31 passed; not applicable: frozen, antenna, faults

Release 1.2
-----------

Commit f3b444a. Release 1.2 changes the top's floorplan and adds a repair
stage on its routed database (runs/power_recovery.rst); the RTL and the
partition's layout are those of release 1.1. The record of
runs/signoff.csv was taken for the top by a run of its own on a layout of
f3b444a; the partition's record is that of release 1.1, whose layout is
unchanged. A clean checkout of commit 2be9cf8, which differs from f3b444a
in documents and pictures only, with an empty build folder linked under
/var/cache, ran ``make signoff SIGNOFF_FLAGS=--release`` once. It rebuilt
both levels from the committed files (the partition's layout at 4 threads,
the top's synthesis and layout at 8), wrote the hand-off views, ran the
sign-off command on both levels and every project check. Both levels'
final DEFs came out byte for byte equal to those of the working tree's
build of the same inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of
       2be9cf8 (154 min, beside other runs on the machine)
     - ``make signoff: PASS``; SIGNOFF PASS on hacc_slice (29 checks) and
       hacc_top (31 checks, record 17 of 17); every project step passed
     - partition setup +86.1 ps, hold +16.3 ps, 26.22 mW; top setup
       +33.9 ps, hold +5.6 ps, 126.83 mW, die 57,772 um2, logic cells
       4,802 um2

Project checks in the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views
     - both levels' files read back from their folders alone; every port's
       slack as with the source constraints within 0.0101 ps at the top
       (0.0034 to 0.0066 ps at the partition)
   * - flat timing across both levels
     - every mode at SS and FF passes: func setup +30.4 ps, hold +16.1 ps
       (SS) and +0.3 ps (FF); shift and capture setup +136.0 ps, hold
       +16.1 ps (SS) and +7.2 ps (FF); no unclocked pin but the idle
       register files in the test modes
   * - threshold mix, hold buffers, routed floorplan
     - SLVT 3.10% / 0% / 1.27%; hold buffers 4.74% / 3.75% / 4.14% of
       logic area; utilization 51.5%, outline 2.50:1, channels 11.95 um,
       pins, keep-outs and layers passed
   * - shift phases apart at the flops
     - smallest gap 1,673.2 ps at SS (phase 4 to 0) and 1,847.8 ps at FF
   * - timing reports by mode and corner
     - 18 of 18, each equal to the sign-off run's worst slack
       (runs/timing_reports.txt)
   * - IR at 1.25 times each workload (the project's script)
     - both rails within 3.0% across both levels, by the router's own
       analysis at 1.25 times each workload: shift (60.83 mW) 0.45% VDD
       and 0.40% VSS, sustained (126.83 mW) 1.05% and 0.89%
   * - sign-off's power and IR at the shift workload
     - partition 13.64 mW, 0.04% a rail; top 61.15 mW, 0.75% VDD and 0.63%
       VSS
   * - scan shift, four-state reset, capture, MBIST and TAP of the final
       netlists
     - passed: all 40 chains flushed; every flop and output matches the
       RTL in 4 capture patterns at the top (five phases) and 6 at the
       partition; MBIST passes on every macro, a stuck bit is reported in
       each bank of the partition and through the TAP at the top; IDCODE
       and BYPASS pass

Release 1.1
-----------

Commit 51ad7e6. Two clean checkouts of it, each with an empty build folder
linked under /var/cache, ran ``make`` once each: one ``make signoff
SIGNOFF_FLAGS=--release``, the other ``make signoff`` with the default
flags. Each rebuilt both levels from the committed files (the partition's
layout at 4 threads, the top's synthesis and layout at 8), wrote the
hand-off views, ran the sign-off command on both levels and every project
check. The record of runs/signoff.csv had been taken before from a layout
of the same inputs by ``make signoff-record`` (the partition, then the
top), as a run of its own. The release differs from 1.0 in the test modes'
clocks: runs/phase_clocks.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``make signoff-record`` (working tree, commit 51ad7e6 less a
       comment in the top's flow settings)
     - SIGNOFF PASS on both levels (28 and 30 checks; the record written)
     - partition as in 1.0; top setup +57.1 ps, hold +4.1 ps, 128.08 mW
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout (101 min)
     - ``make signoff: PASS``; SIGNOFF PASS on hacc_slice (29 checks,
       record 16 of 16) and hacc_top (31 checks, record 17 of 17); every
       project step passed
     - partition setup +86.1 ps, hold +16.3 ps, 26.22 mW, IR 0.09% VDD and
       0.11% VSS; top setup +57.1 ps, hold +4.1 ps, 128.08 mW, IR 1.46% VDD
       and 1.23% VSS, die 57,772 um2, logic cells 5,254.8 um2
   * - ``make signoff``, a second clean checkout (99 min, begun 17 minutes
       after the first and beside it)
     - ``make signoff: PASS``; SIGNOFF PASS on hacc_slice (29 checks) and
       hacc_top (31 checks, the record compared within 2%); every project
       step passed
     - the same figures

Project checks in the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views
     - both levels' files read back from their folders alone; every port's
       slack as with the source constraints within 0.0101 ps at the top
       (0.0034 to 0.0066 ps at the partition)
   * - flat timing across both levels
     - every mode at SS and FF passes: func setup +57.9 ps, hold +27.2 ps
       (SS) and +1.5 ps (FF); shift and capture setup +116.2 ps, hold
       +25.3 ps (SS) and +1.5 ps (FF); no unclocked pin but the idle
       register files in the test modes
   * - threshold mix, hold buffers, routed floorplan
     - SLVT 3.10% / 0% / 1.21%; hold buffers 4.74% / 6.24% / 5.68% of logic
       area; utilization 51.5%, outline 2.50:1, channels 11.95 um, pins,
       keep-outs and layers passed
   * - shift phases apart at the flops
     - smallest gap 1,633.9 ps at SS and 1,813.6 ps at FF (phase 1 to 2)
   * - timing reports by mode and corner
     - 18 of 18, each equal to the sign-off run's worst slack
   * - IR at 1.25 times each workload (the project's script)
     - both rails within 3.0% across both levels
   * - sign-off's power and IR at the shift workload
     - partition 13.64 mW, 0.04% a rail; top 61.7 mW, 0.75% VDD and 0.63%
       VSS
   * - scan shift, four-state reset, capture, MBIST and TAP of the final
       netlists
     - passed: all 40 chains flushed; every flop and output matches the
       RTL in 4 capture patterns at the top (five phases) and 6 at the
       partition; MBIST passes on every macro, a stuck bit is reported in
       each bank of the partition and through the TAP at the top; IDCODE
       and BYPASS pass

Release 1.0
-----------


A clean checkout of commit ead0edb, with the build folder empty, ran
``make signoff SIGNOFF_FLAGS="--release --record"``. Its layout steps
rebuilt both levels from the committed files: the partition at 4 threads
and the top, synthesized twice, at 8. The sign-off command refused the two
flags together ("CI and releases compare figures with the record; write it
in a run of your own"), so both sign-off steps failed at once, and the
project's checks ran on the new layouts, so that run's own verdict was FAIL.
The sign-off runs were then made by hand in the same checkout, after the checkout had been brought to commit
dd22a1c (3e253fc for the partition's release run, which differs only in a
project check), which changes the pending list, the shift window of the power
configurations, two of the project's checks and the Makefile, but no
input of the layouts.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``signoff run signoff/hacc_slice.toml``
     - SIGNOFF PASS, 29 checks, the record repeated (16 of 16 figures)
     - setup +86.1 ps, hold +16.3 ps, 26.2 mW, IR 0.09% VDD and 0.11% VSS,
       die 6,323 um2
   * - ``signoff run signoff/hacc_top.toml --record``, alongside the
       partition's run
     - 29 checks passed; ``levels`` failed, since the partition's run had
       not yet judged its GDS, and the power check charged the partitions
       with their Liberty alone (23.2 mW)
     - setup +24.8 ps, hold +5.7 ps, die 57,772 um2
   * - ``signoff run signoff/hacc_top.toml --only power,ir,levels
       --record``, after the partition's run
     - the three checks passed
     - 128.1 mW, IR 1.46% VDD and 1.23% VSS
   * - ``make shift-signoff``: the partition and the top at the shift
       workload
     - power and IR passed at both levels; the partition's shift power in
       the top's configuration equals its own run's
     - partition 13.64 mW, IR 0.04% a rail; top 61.7 mW, IR 0.75% VDD and
       0.63% VSS
   * - ``signoff run signoff/hacc_slice.toml --release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - as the partition's first run
   * - ``signoff run signoff/hacc_top.toml --release``
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - setup +24.8 ps, hold +5.7 ps, 128.1 mW, die 57,772 um2

Project checks on the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of the final netlists
     - all 8 chains of the partition and all 40 of the top pass in 2
       patterns, phases in order
   * - capture of the final netlists against the RTL
     - every flop and output matches in 6 patterns (partition) and 4 (top,
       five phases)
   * - four-state reset, MBIST and TAP of the final netlists
     - passed
   * - IR at 1.25 times the shift workload (the project's script)
     - both rails within 3.0% across both levels
   * - threshold mix, hold buffers, routed floorplan
     - SLVT 3.10% / 0% / 1.20%; hold buffers 4.74% / 6.54% / 5.87% of logic
       area; utilization 51.5%; outline 2.50:1, channels 11.95 um, pin
       sides, keep-outs and layers passed
   * - shift phases apart at the flops
     - smallest gap 1,644.8 ps at SS (phase 1 to 2) and 1,819.3 ps at FF;
       every gap passes 1,500 ps (the check run on the flat timing's
       arrival tables)
   * - flat timing across both levels
     - func passes (setup +20.0 ps at SS, hold +1.3 ps at FF); hold in
       shift and capture fails, -25.7 ps at SS and -22.0 ps at FF: open,
       see runs/top_outline.rst
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, pin orders and the constraints of
       both levels read back; the top's shift and capture constraints differ
       from the source by up to 0.064 ps on 564 ports: open
   * - buffers by cause, hold buffers by class
     - passed (runs/buffers.rst)
   * - timing reports by mode and corner
     - 18 of 18 reports, each equal to the sign-off run's worst slack (runs/timing_reports.txt)
