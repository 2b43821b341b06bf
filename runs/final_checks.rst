Checks of the routed levels
===========================

Sign-off times the top with the partition as a Liberty cell, so it never
sees a path that runs inside a partition from the top's clock tree, and it
counts neither threshold flavours nor hold buffers. We added four checks of
our own for this, run by ``make final-checks``, and ran them on the
layouts of commit b1e1537. Every check passed there, and each one failed a
damaged copy of its input, as it must (``make final-checks-negative``).

The netlists for these runs were written from the two final databases with
the fill, tap and decap cells left out, and the wires are the parasitics
that sign-off extracted from the same layouts. ASAP7 has one RC set, so the
slow and fast files are the same. The make rules read the hand-off netlists
and SPEF files under ``build/handoff/`` instead, and every input path is a
make variable (``FINAL_TOP_NETLIST``, ``FINAL_TOP_SPEF_slow`` and so on), so
the runs here were repeated by pointing those variables at the files above.
Outputs land in ``build/final_checks/``.

Current layouts
---------------

On the layouts built from commit a8e1e45, with the hand-off netlists and
SPEF files (``make final-checks``), every check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, setup / hold at SS (func; shift and capture)
     - +52.4 / +18.7 ps; +178.2 / +18.7 ps
   * - flat timing, setup / hold at FF (func; shift and capture)
     - +361.3 / +6.3 ps; +430.3 / +6.3 ps
   * - unclocked pins and unconstrained endpoints
     - none in func; in shift and capture only the 2,528 pins of the idle
       register files, whose clock gates the test modes hold shut
   * - SLVT share (partition, top, whole)
     - 2.43%, 0.00%, 0.98% of logic cells (limit 35%)
   * - hold-buffer area (partition, top, whole)
     - 3.30%, 7.85%, 6.07% of logic cell area (limit 8%)
   * - smallest shift phase gap at SS / FF
     - 1530.1 / 1733.9 ps, phase 0 to phase 1 (limit 1500 ps)
   * - routed floorplan
     - utilization 51.8%, die 521.17 x 208.44 um (2.50:1), channels
       11.98 um, no signal above M5 or M7, pins on their edges

The negative runs fail as they must on these layouts too. The flat check
now lists every unclocked pin and unconstrained endpoint and allows only
the idle register files in the test modes; the damaged constraints without
``scan_clk`` fail it on the phase generator's 13 pins.

The sections below give the first run, on the layouts of commit b1e1537,
before the register files' clock gates.

Flat timing
-----------

The top's netlist and the partition's are linked together, so every
``u_sliceN`` holds the partition's cells. The top's SPEF is read as it
stands and the partition's once under each instance (``read_spef -path``).
The constraints are the top's mode files, read on the extracted wires with
all clocks propagated, the wires then read again. The cells come from the
ASAP7 SS or FF Liberty at all three thresholds, one corner a session, since
with both corners loaded the clock latencies mix. The banks and the spill
memories have typical views alone. The top's constraints derate the spill
memories by 10%, and the script gives the banks the same 10%, as the
partition's own constraints do.

Before the slack is read, the session must find a wire on every net with a
load, and ``check_setup`` must be clean (no unclocked register, no
unconstrained endpoint, no loop). The 474 drivers without wires all sit on
unloaded adder carry outputs. A name in the constraints that matches
nothing fails the run too.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +20.9
     - +16.4
   * - func
     - FF
     - +370.0
     - +5.1
   * - shift
     - SS
     - +165.5
     - +16.4
   * - shift
     - FF
     - +432.1
     - +5.1
   * - capture
     - SS
     - +165.5
     - +16.4
   * - capture
     - FF
     - +432.1
     - +5.1

The worst setup path runs from ``post_data[55]`` into
``u_ingress/held_least_q[10]`` (func, SS), and the worst hold path is the
top's own, ``u_crossbar/u_queue0`` from one entry register to another (FF,
every mode). The figures agree with sign-off's top run on the same layouts
(+19.8 ps setup, +5.1 ps hold) to about a picosecond. The paths inside the
partitions come next, with 14.4 ps of hold at FF in shift mode
(``u_probe/write_line_q`` to ``compare_line_q``) and 43.9 ps at SS
(``u_probe/bypass_sampled_q`` to ``write_slot_q``).
With wires from the router's own extraction, which lacks the via
resistances that sign-off sets, func at SS read +13.6 ps of setup and
+18.3 ps of hold instead, so the figures follow the SPEF that the check is
given. Note that the constraints place the port budgets at the register nearest
the mean clock arrival. In the session of this record that mean included
the partitions' registers, which put the inputs 6.5 ps early at FF. The
flat session now takes the mean of the top's own registers, as sign-off
does (record "Hold on post_data at FF in two timers").

Threshold mix and hold buffers
------------------------------

Both figures are counted from the final DEF of each level. Fill, tap and
decap cells have no signal pin and are counted apart from the logic cells.
The limits are judged on the logic cells, since the 13,700 physical cells in
the partition and 281,000 in the top would dilute both shares. The share
with them is reported as well. A hold buffer is an instance whose name ends
in ``hold`` and a number, the name that the timing repair gives the buffers
it inserts for hold, under the module of the net it was put on. The name
survives a later resize. The top's count (4,036) equals the sum of the
repair's own reports in its logs. The whole design is the top's figures plus
four times the partition's.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - SLVT
     - SLVT with physical cells
     - Hold buffers
     - Hold buffer area
     - With physical cells
   * - hacc_slice
     - 5,807
     - 94 (1.62%)
     - 1.01%
     - 378
     - 29.6 of 774.3 um2 (3.82%)
     - 0.88%
   * - hacc_top
     - 33,352
     - 0 (0.00%)
     - 0.00%
     - 4,036
     - 317.1 of 4,772.8 um2 (6.64%)
     - 0.41%
   * - whole
     - 56,580
     - 376 (0.66%)
     - 0.20%
     - 5,548
     - 435.5 of 7,869.9 um2 (5.53%)
     - 0.48%

The limits are 35% SLVT and 8% of the cell area in hold buffers. The top's
hold buffer share is the figure closest to its limit.

Shift phases
------------

In shift mode the flat session also records, for each phase clock, the
earliest and latest rising arrival at the clock pins of the flops that it
clocks, as latency after the phase's nominal edge. Macro clock pins are
left out. Each gap runs from the latest arrival of one phase to the earliest
arrival of the next, each with its own edge added, and the last phase is
held against phase 0 one period later.

.. list-table::
   :header-rows: 1

   * - Corner
     - From
     - Latest (ps)
     - To
     - Earliest (ps)
     - Gap (ps)
   * - SS
     - phase 0 at 0
     - 933.0
     - phase 1 at 2000
     - 441.4
     - 1508.4
   * - SS
     - phase 1 at 2000
     - 541.9
     - phase 2 at 4000
     - 536.5
     - 1994.6
   * - SS
     - phase 2 at 4000
     - 647.5
     - phase 3 at 6000
     - 543.5
     - 1896.0
   * - SS
     - phase 3 at 6000
     - 654.9
     - phase 4 at 8000
     - 612.9
     - 1958.0
   * - SS
     - phase 4 at 8000
     - 725.9
     - phase 0 at 10000
     - 695.0
     - 1969.1
   * - FF
     - phase 0 at 0
     - 507.4
     - phase 1 at 2000
     - 231.5
     - 1724.1
   * - FF
     - phase 1 at 2000
     - 291.0
     - phase 2 at 4000
     - 284.7
     - 1993.7
   * - FF
     - phase 2 at 4000
     - 350.7
     - phase 3 at 6000
     - 281.2
     - 1930.5
   * - FF
     - phase 3 at 6000
     - 346.4
     - phase 4 at 8000
     - 311.9
     - 1965.5
   * - FF
     - phase 4 at 8000
     - 379.6
     - phase 0 at 10000
     - 390.6
     - 2011.0

Every gap is at least the 1.5 ns that we need, but the first one at SS has
only 8.4 ps to spare. Phase 0 clocks 5,594 flops of the top and reaches its
last flop 238 ps after its first, while phase 1 reaches ``u_slice0`` early,
so a deeper tree at the top or a faster one in the partition would break
the rule. The figures include the 5% derates of the constraints.

Floorplan targets of the routed levels
--------------------------------------

The floorplan check of the placed levels runs unchanged on a copy of each
final DEF from which the fill and decap cells (class CORE SPACER) were
removed, since they fill the space that the placement left. Before that, a
second script reads every routed statement in the DEF's nets and fails on
any wire or via above M5 in the partition or above M7 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - hacc_slice
     - utilization 51.8% (target 52%), no signal wire or via above M5 in
       153,284 routed statements, and the keep-outs, pin sides, bank
       orientation, chains and layers pass as placed
   * - hacc_top
     - outline 521.17 x 208.44 um (2.50), channels 11.98 um, no signal wire
       or via above M7 in 703,839 routed statements, and the spill banks,
       pin sides, chains and layers pass as placed

Damaged inputs
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - Result
   * - flat timing
     - the func constraints with the core clock at 500 ps and a hold
       margin of 400 ps
     - ``FAIL setup/func/slow`` (-729.1 ps) and ``FAIL hold/func/slow``
       (-373.6 ps)
   * - flat timing
     - the func constraints with a false path from a port that does not
       exist
     - ``FAIL constraints: a name in them matches nothing``
   * - flat timing
     - the func constraints without scan_clk
     - ``FAIL constraints: check_setup`` (7 unclocked register pins)
   * - flat timing
     - no partition SPEF
     - ``FAIL setup``, the file is missing
   * - threshold mix and hold buffers
     - the partition's DEF with every RVT cell made SLVT and every hold
       buffer a BUFx24
     - ``FAIL slvt/hacc_slice`` (86.19%) and ``FAIL hold-buffers/hacc_slice``
       (18.17%)
   * - shift phases
     - the SS arrival table with phase 0 arriving 700 ps later
     - phase 0 to phase 1 at SS fails with a gap of 808.4 ps
   * - routed floorplan
     - the partition's DEF with one M4 wire moved to M6
     - ``FAIL signal-wires`` (net ``_0002_``)

Not checked
-----------

The typical corner is not timed flat, and its phase gaps are not measured.
The hand-off netlists and SPEF files did not exist yet, so the make rules
were run only with their variables pointed at the files described above.
The annotation rule has no damaged run of its own beyond the missing file,
and the floorplan check's own items (pin sides, chains, orientation) are
failed on damaged inputs only by its placed-level run.
