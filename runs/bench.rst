Testbench, mutants and the netlist simulations
==============================================

The twelve runs of the top-level testbench were run by sign-off's bench
check (``signoff run signoff/hacc_top.toml --only lock,design,bench``) on
commit 27ce61d. Every run ends in ``BENCH PASS``, each clock runs at its
period (clk 1.25 ns, scan_clk 2.0 ns, tck 20 ns) and the simulations take
2.6 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sustained rate at half occupancy (run test=workload)
     - 3.269 postings a cycle, goal at least 3.0
   * - first-probe hit, acceptance to bank write
     - 8 edges, limit 10 (assertion in run test=hazards)
   * - cycles of the workload run
     - 8,583

The same runs also passed from three random start states and from all
ones, and run test=random passed for seeds 3 to 16, in scratch builds that
are not kept.

The bench of commit f214a37 adds cases to four of the runs (Full lines,
late slots and the drain time, below). Its twelve runs took 5.0 s together
in sign-off's bench check at the top and 5.5 s at the partition, on a
loaded machine, against about 4 s for the bench before it. Run
test=queries grew from 10,492 to 66,948 cycles and test=hazards from
1,523 to 1,961, while test=workload keeps its 8,583 cycles and 3.269
postings a cycle. The drain of a full table takes 4,610 cycles, against
a bound of 4,740.

Mutants and coverage
--------------------

Sign-off's mutant and coverage checks were run on both levels with the
clock gates of the register files in place. The partition's bench is the
top's with ``u_slice0`` as the partition. The table gives four versions
of the bench. The first two were run with ``signoff run
signoff/hacc_top.toml --only design,bench,coverage,mutants`` and the same
with ``signoff/hacc_slice.toml``. The third (26d22d1) was run at both
levels with ``--only lock,design,bench,mutants -j 2`` for the mutants and
with ``--only design,bench,coverage`` for the coverage. The bench of
f214a37 was run at both levels on a clone of that commit with ``--only
lock,design,bench,coverage,mutants,gatesim -j 4``, every check passing;
its gatesim passed all 24 items at each level on release 1.2's netlists.
Before the new tests
were added, the top's mutants were run again on commit 0e40cb0 and gave
the counts of 665639d. The lock check failed in all of these runs,
because both limits files at 0e40cb0 differ from their locked copies,
which has no bearing on the bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control logic
     - Lines
     - Branches
   * - top
     - 9b7eba0
     - 26 of 30
     - 17 of 20
     - 99.5 %
     - 95.3 %
   * - top
     - 665639d
     - 27 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - top
     - 26d22d1
     - 28 of 30
     - 20 of 20
     - 100 %
     - 100 %
   * - top
     - f214a37
     - 29 of 30
     - 20 of 20
     - 100 %
     - 100 %
   * - partition
     - 9b7eba0
     - 26 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - partition
     - 665639d
     - 27 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - partition
     - 26d22d1
     - 27 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - partition
     - f214a37
     - 28 of 30
     - 18 of 20
     - 100 %
     - 100 %

The bars are 26 of 30 and 14 of 20 at both levels. The RTL did not
change between the runs, so all of them draw the same mutants. None of
the three new tests below acts on a mutant of the partition's draw, whose
count therefore stays as it was. The twelve runs take about 4 s together
(4.0 and 4.3 s in two runs, against 4.1 s for the bench of 0e40cb0 on the
same machine). The new tests add 6 us of simulated time to run test=spill
and 5 us to run test=tap. Each change below was first tried in a scratch
build against the mutant, with the unchanged RTL passing the same run.
For the last three the mutant was sign-off's mutated netlist with that
mutant switched on, for the others a hand-made copy.

Queue room at its edge (run test=spill). The ingress admits a beat when,
for each slice and each n up to four, the beat holds fewer than n
postings for the slice or the slice has at least n credits. An inverted
held bit lets a beat in one place short, which matters only when the
slice stalls in the very cycle its credits stand one below the beat's
need. The run now keeps each slice in turn stalled by walkers, postings of
one ID homed on a line whose four-line window is full, so that each of
them probes four lines and spills. Beats of one to four postings for the
slice then wait while it hands back credits one or two at a time. The
overfilled queue overwrites an entry, and the query ends with a wrong
score or a lost partial slot. All sixteen inversions (four slices, one to
four postings) were caught in the scratch build.

MBIST word 1 (run test=mbist). A March element that skips words on its
way up still passes when the skipped words hold zeros from the last clear,
and the descending elements then find a stuck bit there anyway. A fault on
word 1 that is present only in the first 320 cycles of the slices' run
(1,000 for the spill banks) can be found only by the ascending reads, and
every stuck-at-1 bit of the incremented address skips word 1.

A reset in test mode (run test=test_mode). Test mode now begins while the
slices clear after ``rst_n``, and ``rst_n`` is then pulsed for the minimum
20 ns. Every domain must take that reset on its phase, so the slices clear
again and ``post_ready`` rises, 1.3 us later. A domain whose clock mux
passes no phase keeps its unfinished clear, and ``post_ready`` stays low.

Also added: one first-probe hit in each of the four slices from one beat,
each checked against the limit of 10 edges (run test=hazards), and TAP
scans through Pause-DR, Pause-IR and both Exit2 states, including Capture
straight to Exit1 and Exit2 straight to Update (run test=tap). The latter
covers the last branches of the TAP controller that no run reached.

The bench of 26d22d1 added three tests.

Spill turns with one bank full (run test=spill). Bank 1 serves slices 0
and 1 only once bank 0 is full, and it then arbitrates between all four
slices. The specification has spills from four slices in one cycle taken
in turn (Specification, Spill buffer and drain). The run fills one bank
from one slice and the other bank to 16 words short of full from another.
It then sends 24 beats with one posting for each slice, every slice
posting one ID whose home line is full at a probe limit of 1. The other
80 postings are dropped. Taken in turn, a waiting slice gets one grant in
every four, so each slice must keep at least two of the 16 words, which
leaves room for slices that begin a cycle apart. The RTL gives each slice
four. With bit 1 of bank 1's pointer stuck at 1 after a grant to either of
the next two slices in its order, slices 0 and 3 took turns and slice 2
kept no word. The run is made with either bank full.

Capture-DR's edge (run test=tap). IEEE 1149.1 loads the data register on
the rising TCK edge that leaves Capture-DR. MBIST_STATUS can differ
between that edge and the one before only through done, and ``rst_n``
clears done at the next ``clk`` edge without touching the TAP. The run
selects MBIST_STATUS after a start refused in mid-query, then pulses
``rst_n`` so that done falls before the TCK edge one, two or three edges
ahead of the capture edge. Done reaches the TAP through a two-flop
synchronizer (Specification, Scan, MBIST and the TAP), so the cleared done
must be shifted out in the last two cases and not in the first. A TAP
that captures in Select-DR still shows done high with the reset two edges
ahead. Only the done bit is compared, because the reset clears refused at
once.

Banks unclocked in test mode (run test=test_mode). The specification
leaves the register files unclocked in shift and capture, because
``test_mode`` holds their enables low. The register-file model now counts
the clock edges it receives while the bench holds ``test_mode`` high,
from 20 ns after its rise to its fall, and any edge fails the run. In the
first test-mode window the bench also offers random beats for 400 ns,
which reach the probes. With reads left enabled in test mode, one bank
took 40 edges there.

Note that a reset in test mode does not clear the tables. The banks are
held idle in test mode, so the clear that follows such a reset steps
through the lines without writing them, and a query after leaving test
mode without a functional reset finds the old entries (seen in a scratch
run). Test mode must therefore be followed by a functional reset of at
least 8 cycles, which every run here applies.

Full lines, late slots and the drain time
-----------------------------------------

The bench of commit f214a37 adds the cases below to existing runs, since
twelve runs is the most that sign-off takes. The runs test=workload and
test=random are unchanged, with the same stimulus and cycle counts. For
these cases the register-file model notes the slice, slot (its bank) and
line of every write of a valid entry while a case watches, which it reads
from its instance path in the RTL and in both netlists.

.. list-table::
   :header-rows: 1

   * - Run, case
     - What it asserts
     - From
   * - test=spill, "full line"
     - Eight IDs homed on line 60 of slice 2 take slots 0 to 7 in arrival
       order. Four hits each on slots 5, 6 and 7, between inserts into
       lines 64 to 69 of the slice and line 60 of slice 1, stay in their
       slots, and those inserts take the lowest empty slots. The next ID
       homed on line 60 is written to slot 0 of line 61. With lines 61 and
       62 full as well, at a probe limit of 3, one more ID is never written
       to a bank, SPILLED reads 2 behind its two postings, the end-of-query
       beat counts 2 spilled and 0 dropped, and 2 partial slots arrive.
     - Interface, Table and spill behaviour; Registers
   * - test=spill, "swept line"
     - In the next query a new ID homed on line 60 takes slot 0 and the
       former slot 6, 5 and 7 IDs take slots 1, 2 and 3. The former slot-6
       ID scores 66, its new increment alone.
     - Specification, Spill buffer and drain; Interface, Commands and
       Partition ports
   * - test=hazards, "late slots"
     - Line 50 of slice 1 holds five IDs. A sixth lands in slot 5 and is hit
       in the next three cycles, hits on slots 0 to 5 run while 6 and 7 are
       empty and a new ID lands in slot 6 and is hit in the next cycle, and
       the next new ID lands in slot 7 and is hit in the next two. Each
       entry stays in its slot, the writes come in consecutive cycles (so
       the hits go through the compare stage's merge), and the model checks
       each total.
     - Specification, Probe pipeline; Interface, Table and spill behaviour
   * - test=queries, "full table"
     - All 4,096 slots are filled, eight IDs homed on every line, at a
       minimum score of 0 with ``cand_ready`` high. END_QUERY sends exactly
       4,096 candidates in 1,024 full beats, and its end-of-query beat is
       taken at most 4,740 cycles after END_QUERY is accepted (4,610 taken).
     - Interface, Commands and Partition ports; Specification, Spill buffer
       and drain
   * - test=queries, "first deep entry"
     - For each of the 128 lines, in a query of its own, six IDs homed on
       the line in each slice take slots 0 to 5. Once the slices have
       idled, so that the probes read the line from the banks, one more
       posting each of the slot-5 and slot-0 IDs adds to its entry: every
       ID stays in its slot, those two are written twice, and the model
       checks each total (commit f214a37).
     - Interface, Table and spill behaviour; Specification, Probe pipeline

A copy of the RTL that inserts into the highest empty slot instead of the
lowest passed all twelve runs of the earlier bench and fails test=hazards
and test=spill with this one (a scratch build). The two drain mutants that
survived are caught by test=queries: a slice that sends one entry a beat
after a line's first beat drains the table in 4,866 cycles (the top's
mutant, in slice 2) and 5,634 cycles (the partition's, in all four). The
slices drain one after another, so one slow slice adds only 256 cycles,
and the bound lies halfway between the design and the nearest mutant.
Note that this fixes the drain's rate with about 3% to spare, and any
change of the drain over about 130 cycles will trip the run. The drain
runs at one entry a cycle, half of what the candidate port could carry.

The mutants still surviving with the bench of f214a37, with the reason no
test takes them. The two drain mutants that were listed here before are
now caught by test=queries (above).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - spill arbiter, bit 1 of bank 1's pointer stuck at 1 when it grants
       the slice it served last once more
     - The pointer is wrong only when bank 1 takes the spills of slices 0
       and 1, because its own slices' numbers have bit 1 set. It then
       changes which slice goes first, and the order in a bank is free. A
       waiting slice is still served within three grants, as with the
       right pointer (a cycle model of the arbiter, outside the bench,
       over 5,000 random request patterns, run again for this bench), so
       the turns hold.
   * - partition
     - slice drain, first_slot[7] stuck at 0
     - The valid bits of a line are always a prefix of its slots, because
       an entry goes to the lowest empty slot and none is removed in a
       query (the new placement checks assert that rule). The first entry
       of a beat is then always an even slot.
   * - partition
     - probe, the priority between matching slots removed
     - A line never holds one ID twice, so at most one slot matches.
   * - partition
     - two changes that let a sweep request lapse when the sweep cannot
       begin at once
     - The top raises cfg_drain_start only after the barrier has found
       every slice idle, so the sweep always begins in the first cycle.
       Only a bench that drives the partition's own ports could test it.

The deep-line change with this bench
------------------------------------

The change that reads banks 5 to 7 only for a line that has held an entry
there since its last sweep or clear is the RTL of commit 5101bd7 (one flag
a line in ``hacc_deep_lines``). It is not on main. Its partition's mutants
were run with ``signoff run signoff/hacc_slice.toml --only
design,bench,coverage,mutants -j 4`` on a worktree of 5101bd7 with the
bench of main's commit f214a37 taken in, and with the two earlier benches
for comparison. The draw is the same in all three runs, since the RTL is.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Mutants check
   * - the locked bench of release 1.2
     - 24 of 30 (1 equivalent)
     - 17 of 20
     - failed (bar 85%)
   * - bf7d6c5 (full lines, late slots, drain time)
     - 25 of 30
     - 17 of 20
     - failed
   * - f214a37 (and slot 5 of every line from the banks)
     - 26 of 30
     - 18 of 20
     - passed

Coverage passed in each run. The five flag mutants that had survived, and
the verdict with the bench of f214a37:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Reason
   * - 20 (and 93 of the control draw): line 66's flag is written by every
       insert into slots 5 to 7 but its own line's
     - caught by test=queries, "first deep entry"
     - In a fresh query the flag of line 66 is clear until another line
       takes an entry in slot 5, 6 or 7. Line 66's own slot-5 entry is then
       not read from the banks, and its next posting inserts again (a
       score of 216 for two postings that sum to 300).
   * - 1: line 100's flag is never written
     - survives
     - The mutant check starts every register at one, so the flag stays
       set and line 100 is always read in full, with the same results. From
       a zero or random start the same case fails on line 100 (scratch
       runs of the mutated netlist).
   * - 3: bank 5 is read on every probe
     - survives
     - More bank reads and the same results.
   * - 11: line 96's flag is written by every insert into slots 5 to 7
     - survives
     - Its own insert still sets it, and only a sweep or clear resets it,
       so line 96 is at worst read in full.
   * - 13: line 62's flag is also written by inserts into line 46
     - survives
     - As for 11, line 62 is at worst read in full.

Mutants 3, 11 and 13, and 1 from the mutant check's start, change only
how many banks a probe reads, which shows in power alone. Main's RTL reads
all eight banks on every probe, so no bench case that passes on main can
assert fewer reads. The control draw's other survivors are 95 (every
write counted as an insert, which sets a flag only on a line that already
has it) and 102 (the sweep request that lapses, as mutant 101 on main).

Release 1.3 RTL
---------------

Release 1.3 brings the deep-line flags onto main and moves the crossbar's
source register into the slice queues. The bench is that of f214a37,
unchanged, and the read-rule check (runs/read_rule.rst) runs at the
partition as an extra bench of the same twelve runs. The figures are from
sign-off's checks on commit 10acc5d and its successors with the same RTL:
the partition's record run (every check) and the top's run in CI (fresh
clone of f7831a1).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines and branches
   * - top (design's bench)
     - 29 of 30 (96.7%)
     - 20 of 20
     - 100% of 871, 100% of 344
   * - partition, with the read-rule check
     - 30 of 30 (1 equivalent)
     - 18 of 20
     - 100% of 284, 100% of 81
   * - partition, design's bench alone (what binds at a release)
     - 26 of 30 (86.7%)
     - 18 of 20
     - 100%, 100%

The top's draw changed with the crossbar. Its one survivor is again the
spill arbiter's pointer (``u_spill.last_grant_q[3]`` stuck at 1), for the
reason given above. The partition's draw is that of the deep-line RTL: the
four flag mutants that the design's bench cannot see (1, 3, 11, 13) are
caught by the read-rule check, and the two control survivors are 95
(``any_match`` stuck at 0 in ``write_insert_q``: every hit counted as an
insert, which only sets a flag that is already set) and 102 (the sweep
request lapse, as on release 1.2). test=workload still runs at 3.269
postings a cycle in 8,583 cycles.

Release 1.3.1 bench
-------------------

The read-rule check (runs/read_rule.rst) is now part of the design's bench
at both levels. The register-file model notes its reads and writes in the
bench's hook package, and the check's cycle module is instantiated in
``hacc_tb``, with no ``bind``. No stimulus or other check changed, each run
keeps its cycle count, and test=workload still runs at 3.269 postings a
cycle in 8,583 cycles. The figures are from sign-off's checks on commit
34b7e30, run with ``--only mutants,coverage -j 2`` at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines and branches
     - Release 1.3 (design's bench)
   * - top
     - 29 of 30 (1 equivalent, 1 set aside)
     - 20 of 20
     - 100% of 871, 100% of 344
     - 29 of 30, 20 of 20
   * - partition
     - 30 of 30 (1 equivalent)
     - 18 of 20
     - 100% of 284, 100% of 81
     - 26 of 30, 18 of 20

The partition's draw is that of release 1.3, and the four flag mutants
that its design's bench could not see (1, 3, 11 and 13) are now caught by
it. Its two survivors are those of release 1.3, both in control logic: 95
(``u_probe.any_match`` stuck at 0 in ``!any_match``, in the logic of
``write_insert_q``) and 102 (``!sweep_begin`` inverted in
``sweep_request_q && !sweep_begin``). The top's one survivor is again the
spill arbiter's pointer, 27 (``u_spill.last_grant_q[3]`` stuck at 1). Its
mutant 15, a clock gate's test enable stuck at 0, was set aside by
sign-off's rule for scan-mode-only changes. Three of the top's mutants
(5, 13 and 18) ended on a read-rule error, with no change in the count.

The twelve runs took 7.96 s together in sign-off's bench check at the
partition and 7.47 s at the top, against 7.58 s without the check, on a
machine loaded with other runs. Sign-off's gatesim passed 24 of 24 at each
level with the check on working netlists of the release 1.3 RTL, every run
finding all 32 banks. The mutant check took 874 s at the partition and
1,097 s at the top, and coverage 707 s and 384 s.

Netlist simulations
-------------------

On the placed netlists of both levels (flows of commit 5068c4e) the scan
shift simulation flushed two pseudo-random patterns through all eight
chains of the partition and all forty chains of the top, with the
partitions as netlists, and every chain returned its pattern with the
expected length and inversion. In the top's run the five domains clocked
2.0 ns apart in order (7,645 edges checked), each chain moved only on its
own phase, and rst_n held low between the patterns did not disturb the
phases (R6). The four-state reset simulation found no unknown control
output after reset on the RTL and on the netlist. It also showed a hazard
that the bench does not see: if trst_n is released before rst_n is ever
asserted, or is never asserted at all, the netlist's MBIST sequencer picks
up the TAP's unknown start bit and post_ready stays unknown. The TAP must
therefore be reset at power-up, which the integration notes must say.

The scan shift and reset simulations were repeated on the final netlists
of both levels by ``make signoff`` (layouts of commit a8e1e45), with the
same results. Sign-off's gatesim check ran all twelve bench runs, MBIST on
every macro and the TAP among them, on the synthesized and the final
netlists of both levels, each from three random starts and from all ones,
and every run passed (24 of 24 items at each level).

Not yet run: timing-aware simulation of any kind.

Highest-score bench
-------------------

The bench of the highest-score ECO is release 1.3.1's bench with
``eco/highest_score_bench.patch`` applied, run on the patched RTL of
``eco/highest_score.patch`` through ``signoff/hacc_top_eco.toml``. The
model checks the field at every end-of-query beat of every run, and bit 95
as reserved; every other response is compared whole with 0 in bits 95:64.
The cases sit in test=tap, on the clk side while its first TAP scans run,
with their own random source, and the run keeps its 13,343 cycles. Each
run prints its closest end-of-query beat: three edges after the last table
take in eleven runs, four in test=test_mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants of the patched RTL (30 drawn over all modules, 20 more in
       control logic)
     - 29 of 30 (1 proved equivalent, 1 set aside by rule) and 20 of 20;
       the survivor is 27, the spill arbiter's pointer, as in release
       1.3.1; two drawn mutants fell in the new drain logic and test=hazards
       caught both
   * - design, bench and gatesim with both patches
     - 14 of 14, 17 of 17, 24 of 24 on the ECO's synthesized and final
       netlists

The failures on bad patches, on scratch copies (on the first version of
the patches, whose RTL also held responses behind the valid bit, and the
early load again on the current ones): a select that loads the
first of two entries that both beat the maximum fails hazards, queries,
spill and tap ("end-of-query highest table score 500, expected 700"); an
end-of-query beat loaded one edge early fails 10 of 12 runs ("loaded 2
edges after the last table take, at least 3 expected"); a maximum loaded
two edges late fails the three last-beat cases of tap; no clear at the
end-of-query beat fails 9 of 12 runs; no clear at reset fails resets and
tap. The distance is bounded from below by the edge that writes each
slice's line 127 back, since the bench cannot see the take: where the
drain waits for the last slice the bound is the take itself (the tap
cases), and elsewhere a beat loaded too early can go unseen.

MBIST across rst_n
------------------

Two faults of the test controllers show only when ``rst_n`` alone is
asserted while the TAP goes on working. A start bit that was high when the
reset ended was neither run nor refused, so MBIST_STATUS read 8'h00 for as
long as the host polled. A status read as ``rst_n`` fell could show done
with fail and refused already cleared (8'h01, a pass), because the TAP took
done through its synchronizer but fail and refused directly, and the reset
clears all three on one ``clk`` edge. The sequencer now refuses such a start
as the reset ends, the TAP takes fail and refused into its own registers on
the first synchronized sample of done and shows done after two more, and
done rises again only once the TAP has seen it low (Specification, Scan,
MBIST and the TAP).

Two checks of the bench encoded the first fault and now expect 8'h81: the
run stopped by ``rst_n`` in test=mbist and every offset of
test=crossing_resets. The case "Capture-DR's edge" above, which expected a
done without refused, is replaced by the status-read case below. Each row
was run in the simulator on the RTL before the mend (commit 1be82c8's
RTL) and after it.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Before the mend
     - After
   * - start held high across ``rst_n``, offsets 2 to 16 (crossing_resets)
     - 00 at every offset
     - 81
   * - ``rst_n`` of 8 to 48 cycles, 100 to 2,300 cycles into a run, start
       held high, five points (mbist)
     - 00 at all five
     - 81, and no new run
   * - start updated 40 cycles before the end of an 80-cycle ``rst_n``
       (mbist)
     - 00
     - 81; cleared and set again, the next run gives 01
   * - the same update swept in quarter cycles from 5 before the release
       to 5 after, then 20, 60, 100 and 200 cycles after (mbist)
     - 00 up to 0.75 cycle after the release, refused from 1 cycle on
     - 81 at every point, 01 at 200 cycles, after the clear
   * - ``rst_n`` 2 to 58 ns ahead of the ``tck`` edge that leaves
       Capture-DR of MBIST_STATUS, after a refused start (tap, 20 offsets)
     - 01 up to 40.4 ns, 00 from 44 ns
     - 81 at every offset
   * - the same after a run failing in slice 2 (tap, 12 offsets)
     - 01 up to 37.2 ns
     - 13 at every offset
   * - the start still high after that reset (tap)
     - 00
     - 81 until the start bit is cleared, then 00
   * - 8 cycles of ``rst_n`` after a clean run, start high, four ``tck``
       phases (tap)
     - 00
     - 81 at the first read
   * - a run stopped by ``rst_n`` with the start held (netlist TAP bench,
       run on the RTL)
     - 00
     - 81

The last but one case was also run on a scratch copy of the mended RTL
without the return of the TAP's sample of done, and failed at one phase
("still 01 after 4 reads"): a done that falls for a few ``clk`` cycles can
pass between two ``tck`` samples. In sign-off's bench (Verilator) test=mbist
now takes 3.65 s and test=tap 3.71 s, and the twelve runs 13.6 s. The
bench prints ``FIGURE mbist_refused_done_tck 11``, the ``tck`` cycles from
the Update-DR of a refused start to the first Capture-DR of MBIST_STATUS
after an instruction scan, which already holds done. A probe outside the
bench's files, ``tests/cases/mbist/hacc_mbist_done_probe.sv``, gives 4
``clk`` edges from the release of ``rst_n`` to done for a start held high.
In this bench no status read ever came back 00 in the window where the
status may be 00, so that branch of the check has not run.

The documents of the mend first said that MBIST_STATUS reads 8'h81 as soon
as a reset with the start held high ends. That is false for the first reads
after the release. The TAP learns of the reset only by sampling done on
``tck`` edges, so with ``tck`` stopped through the reset a status scan that
starts at once captures on the third edge and reads the result from before
the reset, captures on edges 4 to 8 read 8'h00, and 8'h81 stands from the
ninth edge on. The Interface document (Resets, Test access port) now says
so, with the derivation in the Specification (Scan, MBIST and the TAP).
The edge is derived from the RTL, and no run was made for it. The bench's
cases above either read the status long after the release, with ``tck``
running, or accept 01 and 00 before 81, so none of them captures at that
edge.
