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

Mutants and coverage
--------------------

Sign-off's mutant and coverage checks were run on both levels with the
clock gates of the register files in place (``signoff run
signoff/hacc_top.toml --only design,bench,coverage,mutants`` and the same
with ``signoff/hacc_slice.toml``, whose bench is the top's with
``u_slice0`` as the partition).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
     - Lines
     - Branches
   * - top
     - before
     - 26 of 30
     - 17 of 20
     - 99.5 %
     - 95.3 %
   * - top
     - after
     - 27 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - partition
     - before
     - 26 of 30
     - 18 of 20
     - 100 %
     - 100 %
   * - partition
     - after
     - 27 of 30
     - 18 of 20
     - 100 %
     - 100 %

The bars are 26 of 30 and 14 of 20 at both levels. The RTL did not
change between the runs, so both draw the same mutants. The twelve runs
take 3.6 s together. Each change below was first tried against a
hand-made copy of the mutant in a scratch build, with the unchanged RTL
passing the same run.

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

Note that a reset in test mode does not clear the tables. The banks are
held idle in test mode, so the clear that follows such a reset steps
through the lines without writing them, and a query after leaving test
mode without a functional reset finds the old entries (seen in a scratch
run). Test mode must therefore be followed by a functional reset of at
least 8 cycles, which every run here applies.

The mutants still surviving, with the reason no test takes them:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - slice drain, one pending bit inverted in the pick of the first slot
     - After the first beat of a line the slice sends one entry a beat
       instead of two. Every entry still leaves exactly once, so only the
       time of the drain changes, and no drain time is specified.
   * - top
     - TAP captures the data register in Select-DR, one state early
     - Only done can change between the two states. It changes at a time
       set by the run length and its synchronizer, neither of which is
       specified, and where the bench controls it (start written, TAP
       reset) MBIST_STATUS cannot be the selected instruction.
   * - top
     - two changes of the spill arbiter's round robin
     - They change the order of grants. A slice that holds spill_ready is
       left out of the next grant, so two slices alternate whatever the
       priority, and the order in a bank is free.
   * - top
     - table reads left enabled in test mode
     - A read in test mode only reloads the bank's output register, and
       every user reads again before it looks at the data. Nothing is
       specified about bank activity in test mode.
   * - partition
     - slice drain, a constant bit inverted in the pick of the second slot
     - As with the first slot, some lines go out one entry a beat, every
       entry once.
   * - partition
     - slice drain, first_slot[7] stuck at 0
     - The valid bits of a line are always a prefix of its slots, because
       an entry goes to the lowest empty slot and none is removed in a
       query. The first entry of a beat is then always an even slot.
   * - partition
     - probe, the priority between matching slots removed
     - A line never holds one ID twice, so at most one slot matches.
   * - partition
     - two changes that let a sweep request lapse when the sweep cannot
       begin at once
     - The top raises cfg_drain_start only after the barrier has found
       every slice idle, so the sweep always begins in the first cycle.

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
