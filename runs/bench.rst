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
clock gates of the register files in place. The partition's bench is the
top's with ``u_slice0`` as the partition. The table gives three versions
of the bench. The first two were run with ``signoff run
signoff/hacc_top.toml --only design,bench,coverage,mutants`` and the same
with ``signoff/hacc_slice.toml``. The current one was run at both levels
with ``--only lock,design,bench,mutants -j 2`` for the mutants and with
``--only design,bench,coverage`` for the coverage. Before the new tests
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
     - current
     - 28 of 30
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
     - current
     - 27 of 30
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

The current bench adds three tests.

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

The mutants still surviving, with the reason no test takes them:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - slice drain, one pending bit inverted in the pick of the first slot
     - After the first beat of a line the slice sends one entry a beat
       instead of two. Two entries a beat is a rule of the partition's
       drain port, which the bench cannot see from the top's ports. Every
       entry still leaves exactly once, so there only the time of the
       drain changes, and no drain time is specified.
   * - top
     - spill arbiter, bit 1 of bank 1's pointer stuck at 1 when it grants
       the slice it served last once more
     - The pointer is wrong only when bank 1 takes the spills of slices 0
       and 1, because its own slices' numbers have bit 1 set. It then
       changes which slice goes first, and the order in a bank is free. A
       waiting slice is still served within three grants, as with the
       right pointer (a cycle model of the arbiter, outside the bench,
       over 5,000 random request patterns), so the turns hold.
   * - partition
     - slice drain, a constant bit inverted in the pick of the second slot
     - As with the first slot, some lines go out one entry a beat, every
       entry once, and the bench sees only the top's ports.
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
