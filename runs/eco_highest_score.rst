Highest-score ECO on release 1.3.1's top
========================================

The end-of-query beat carries the query's highest table score in slot 1,
bits 94:64 (the specification, Spill buffer and drain). Release 1.3.1's
design is frozen, so the change stands as two patches in ``eco/`` and is
built into the routed top by ``make eco-final`` (``flow/eco/``). The
partition is untouched. This record is of the ECO on the layout of commit
66d3b11 (release 1.3.1's record commit), with the flow of commit 096ab95
and the patches of commit 70ae126. No release run of it has been made.

The patch
---------

``eco/highest_score.patch`` changes the drain merge and the model. Each
table take registers the larger valid score of its two entries with a valid
bit (``larger_q``, ``larger_valid_q``), and the 31-bit maximum
(``highest_q``) loads from that register at the next edge when it is
larger. All three clear at reset and when the end-of-query beat is
accepted, and hold by their enables on the drain's own clock, so no clock
gate is added. The candidate register writes the maximum into bits 94:64 as
it loads the end-of-query beat. ``eco/highest_score_bench.patch`` adds the
field's cases to ``test=tap`` and the assertion of three edges from the
last table take to the end-of-query beat.

Synthesis of the patched RTL with the top's settings and floorplan gives
18,943 cells against 18,634 (sign-off's synth_cells), 63 more
registers: a difference of 309 cells, so the ECO may add at most 618.

Finding what changed
--------------------

Synthesis rebuilds logic far from the change: compared by structure,
3,988 endpoints of 8,022 differed, in the crossbar, the configuration block
and the drain. ``flow/eco/cones.tcl`` compares each endpoint (register
data, clock gate enable, block input, output port) by its logic instead:
every register output, port and block pin takes 512 random patterns named
after it, every cell computes its Liberty function on them, and endpoints
with equal logic read the same. 94 endpoints changed: the 63 new registers
and bits 94:64 of the candidate register. Their fan-in cones, 308 cells,
stop at registers, ports, blocks and at 73 nets of the release whose logic
is equal and whose driver the layout still has.

The ECO on the routed top
-------------------------

``flow/eco/function.tcl`` works on release 1.3.1's ``final.odb``:

- 44 registers whose synthesis name changed (``cand_q[64]$_SDFF_PP0_``
  became ``cand_q[64]$_DFF_P_``) take the new names, which the equivalence
  check pairs by.
- The 63 new registers are scan flops of the synthesized drive; the cone
  cells take new names; 33 gates that only the old cones read are swept.
- Fill comes out within 2 um of each new cell in the merge fence (3,996
  cells, and 2,886 more around the repair's cells; the refill puts most
  back), the new cells gather between their leaves, the flops also toward
  their clock leaf, and all are legalized with every other cell locked.
- Each new flop takes an existing leaf net of the top's clock tree, at most
  eight a leaf, chosen by the functional clock's arrival against the
  registers that launch into it: the nearest leaf alone came up to 63 ps
  early at SS against the drain's registers, and flops 60 to 75 um from
  their leaf saw 78 ps of clock slew at TT. ``scan_en`` comes from the
  nearest leaf with room below 64 loads (nine leaves took 1 to 9 new
  loads each, none above 64, so none was resized), and each chain takes
  new flops until the eight chains are 801 to 802 long.
- The repair runs on the new cells alone, with every other cell and every
  net that no new cell drives or loads held by dont-touch: before routing
  for setup and slew (117 buffers, 139 cells resized), after routing for
  slew, setup and hold (207 cells, 56 resized). Only the changed nets are
  routed again (640 and 477 nets), with antenna repair.

On the extracted wires the changed endpoints and the new flops' scan inputs
have setup +20.3 ps and hold +19.4 ps by the flow's timer, and the new
flops' clock pins 72.2 ps of slew at SS.

Sign-off of the ECO
-------------------

``signoff/hacc_top_eco.toml`` includes the top's limits and settings, the
frozen table that ``make eco-frozen-list`` generates
(``signoff/hacc_top_eco_frozen.toml``) and goals: no start cell moved, at
most twice the patch's difference in added cells, setup at least +20 ps and
hold at least +5 ps.

Sign-off's checks on the ECO's layout (the layout of ``make eco-final`` at
commit 87a6604, the same DEF by checksum as at 096ab95):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (ports, pins, pin order, outline, placement)
     - passed; 33 swept gates and 44 renamed registers listed; cells
       added 736, removed 77 (the renamed registers count on both sides),
       resized 0, moved 0; nets rerouted 1,455
   * - equiv against the patched netlist, rtl against the patched RTL
     - passed, 6 of 6 items each
   * - electrical, slack
     - passed: setup +34.6 ps (func SS), hold +5.5 ps (FF), against the
       floors of +20 ps and +5 ps
   * - gatesim
     - 24 of 24 with release 1.3.1's bench and the patched model, and 24
       of 24 with the patched bench (runs/bench.rst)
   * - design, lvs, crossings, grid, structure, size, placement
     - passed
   * - mutants of the patched RTL with the patched bench
     - 29 of 30 and 20 of 20
   * - DRC
     - passed (3 of 3) on the ECO's layout before commit 096ab95, which
       added slew repair after routing and moved the flops toward their
       clock leaves; not yet on this layout
   * - goals
     - missed: 659 placed cells added (30,931 against 30,272) against 618
       allowed, twice the patch's 309 synthesized cells. The repair adds
       117 buffers before routing and 207 cells after it, most of them
       hold cells on the scan links and on old nets that took new loads.
       Counted by logic cells, buffers and ties aside, the ECO adds 309
       cells.
   * - clocks, power, IR, bench, coverage, routing, macros, corners,
       parasitics, constrained, exceptions, sdc
     - passed in a whole run of signoff/hacc_top_eco.toml, whose DRC was
       still running at this record; before the flops were pulled toward
       their clock leaves, clocks failed with 78 ps of slew at TT

The project's own checks on the ECO's layout (``make eco-final-checks``):
flat timing at or above zero in every mode and corner (func setup +20.2 ps
at SS, hold +6.1 ps at FF; shift and capture setup +143.2 ps), shift phases
1,666.7 ps apart at SS and 1,838.8 ps at FF, every input on a net built on
purpose at most 255.0 ps at SS (a stream net from partition 2 that the ECO
taps), hold buffers 3.39% of the top's logic area and 3.96% of the whole,
the routed floorplan with eight chains of 801 to 802 flops, and the hand-off
views and their check. The netlist simulations of the ECO's netlist (``make
eco-sims``, with the patched RTL as the capture's reference) pass: scan
shift through all 40 chains, four-state reset with no unknown control
output, capture of every flop in four patterns, MBIST and TAP.

What failed on the way
----------------------

- The first patch also held the candidate register's load of any response
  while the larger score's valid bit was set. Built the same way, the ECO
  then changed 98 endpoints, among them the candidate register's clock gate
  enable, and sign-off's equivalence and RTL checks found 259 registers
  behind that load (the candidate register, its valid and end bits, the
  configuration block's response flag) differing from the synthesized
  netlist; the netlist simulations lost the last flushed candidate beat of
  a query. The project's comparison over 4,096 random patterns found every
  endpoint of that layout equal to the synthesized netlist, so the cause
  was not found. The wait is not needed (the drain's states give three
  edges, the bench asserts them), and without it the equivalence, RTL and
  frozen checks pass.
- Registers were first left under their release names, and 13 of them had
  no partner in the equivalence check.
- The nearest clock leaf and the leaves of the launching registers both
  missed: up to 63 ps early, or 260 ps of slew at clock pins when one leaf
  took 16 far flops. The leaf is now chosen by arrival, with the test clock
  taken out of the timer for the choice (through the clock mux it showed
  1,099 ps for 444 ps).
- Hold repair on estimated wires before routing strung up to four delay
  cells on the compare paths; hold is now repaired on the extracted wires
  only.

What was not run: the DRC of the whole run on the final layout (it passed
on the ECO's layout before commit 096ab95), the power and IR checks at the
shift workload, and release 1.4's ``make signoff``.
