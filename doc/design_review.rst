Design review
=============

Before design work the plan was read against the requirements alone, with
concrete cases worked through it step by step: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock
and power plans, and the design's own hazards. Its budgets were recomputed,
and only faults that could be shown with a failing case were kept. Rows R1
to R10 come from that reading and rows S1 to S3 from a second reading of
the revised plan. Rows F1 to F9 come from the same kind of reading of the
outline that the die area goal asks for, once the first layouts had shown
its cost, row F10 from a later reading of the top's north and south
strips, rows T1 to T3 from a reading of the test modes' clocks and of
the sign-off steps of release 1.0, rows B1 to B3 from a reading of the
bench and the project's timers after release 1.2, rows E1 to E5 from a
reading of the plan's second power and area round, and rows G1 to G4 from a
reading of the plan's section for release 1.3.1 and the highest-score ECO. Each fix is now part of
the specification.

The last column says whether the covering test or run has passed. The
testbench runs are named by their plusargs (``test=spill`` and so on), with
the case inside the run in quotes where one is named. The bench results are
from the sign-off bench check on the frozen RTL (commit 234df1f) with the
bench of commit f214a37, and first passed with that of 665639d. Rows R1 to
S3 were closed on the layouts of
commit a8e1e45; rows F1 to F9 on the release build of the new outline
(runs/release.rst), rows T1 to T3 on that of release 1.1, row F10 on
the record run of release 1.2, rows B1 to B3 with the bench of commit
f214a37 on release 1.2's layouts, rows E1 to E5 on the layouts of
release 1.3, and rows G1 to G4 on the ECO's layout of release 1.3.1's top
(runs/eco_highest_score.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 24 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - End-of-query in one beat and the next query's first posting in the
       next. The barrier held only what was ahead of it, so the posting
       entered during the sweep and either left as a candidate of the old
       query or added to the old query's entry. A register read right behind
       the end-of-query also came out among the candidates.
     - high
     - END_QUERY holds everything behind it until its end-of-query beat is
       accepted. The sweep writes each line back as empty, the spill pointers
       reset, and ``idle`` is low during the sweep.
     - ``test=queries``, end-of-query followed at once by postings and a
       register read, both queries checked against the model
     - passed
   * - R2
     - Probe limit 8, minimum score 250. ID X takes +100 at line L+3, the
       probe limit is then set to 2, and two more +100 postings of X spill.
       The entry of 100 is filtered out and two partial 100s leave, so the
       true 300 is lost. A hash-mask write in mid-query splits an ID between
       slices in the same way.
     - high
     - The hash masks and the probe limit are written only between queries.
       A write during a query is refused with an error response.
     - ``test=queries``, mid-query writes answered REFUSED and the query's
       candidates equal to the model's
     - passed
   * - R3
     - Beat {hash-mask write, X, Y, Z} followed by a beat with X. The four
       slots of a beat were hashed together, so the first X used the old
       mask and the second X the new one, and X ended with two entries.
     - medium
     - The ingress splits a beat at a command, and slots behind it are
       hashed no earlier than the cycle after it takes effect.
     - ``test=queries``, a command in each slot position with postings
       around it
     - passed
   * - R4
     - A query ends with five candidates, leaving three unused slots. An
       all-zero slot read as ID 0 with score 0, which was a legal entry, and
       responses and the end-of-query beat looked like candidate beats.
     - medium
     - Postings with a zero increment are discarded, so no stored score is
       zero. Score 0 marks an empty slot, or with the partial flag in slot 0
       a response or the end-of-query beat.
     - ``test=basic``, zero-increment postings and a query ending on a
       partial beat. Every run decodes slots by this rule.
     - passed
   * - R5
     - The TAP starts MBIST and ``trst_n`` arrives at line 60 of a March
       element writing ones. Nothing cleared the banks, so the next drain
       sent about 480 false candidates per slice. A start bit left high
       across ``rst_n`` restarted MBIST over live traffic, and postings were
       accepted while the banks were under test.
     - high
     - Engines start on a rising edge of the synchronized start and re-arm
       only after start goes low. ``post_ready`` and ``req_ready`` stay low
       during a run. After an engine stops for any reason its slice clears
       the table before taking traffic.
     - ``test=mbist``, ``trst_n`` alone and ``rst_n`` alone in mid-run and
       start held high across ``rst_n``, each followed by a query checked
       against the model
     - passed
   * - R6
     - In ``test_mode`` a pattern pulses ``rst_n`` between the last shift
       edge and capture. The phase ring was reset by ``rst_n``, restarted at
       an offset the pattern did not expect, and slices shifted when they
       should have captured.
     - high
     - The ring is held in reset while ``test_mode`` is 0 and released
       through its ``scan_clk`` synchronizer when ``test_mode`` rises.
       ``rst_n`` has no path to it.
     - scan shift simulation on the final netlists with ``rst_n`` pulsed
       between patterns, the phase generator's one-hot assertion, and
       ``test=test_mode``
     - passed on the final netlists (``make signoff``) and in the bench
   * - R7
     - Slices 0 and 1 reach the probe limit in the same cycle. The
       single-port spill bank takes one write, ``spill_*`` had no ready, and
       the second posting was lost without being counted.
     - medium
     - ``spill_*`` has valid and ready, each bank has a short FIFO with
       round-robin arbitration and the slice holds its posting until it is
       taken. A full bank sends its slices to the other bank, and with both
       full the posting is dropped and counted.
     - ``test=spill``, simultaneous spills from two and from four slices,
       spill entries and drop count against the model
     - passed
   * - R8
     - A slice's engine finds a mismatch on its last read and raises fail
       and done on the same edge. Two separate synchronizers resolve done to
       1 and fail to 0 in one ``tck`` period, and a status capture reads pass
       on a bad macro.
     - medium
     - Only done is synchronized. Fail is stable from before done rises and
       is sampled only after the synchronized done.
     - ``test=mbist``, a fault injected at the last address read, and
       sign-off crossings
     - passed, in the bench and in sign-off crossings at both levels
   * - R9
     - Four 16-entry queues of 63 bits are 4,032 scan flops and about
       12,000 cells with their write muxes. The top's own count came to at
       least 17,500 against 16,000, and a 14 um north strip needed 75%
       utilization, nearly 100% at its centre.
     - high
     - Queues of 8 entries, which the queue model puts at 3.15 to 3.4
       postings a cycle, and an 18 um north strip. The strip is derived again
       from the first synthesis's cell area by unit.
     - the first synthesis's cell count by unit in a run record, the
       floorplan script's utilization by region, and ``test=workload``
       (``FIGURE sustained_rate``)
     - The count is recorded, 18,069 cells at the top. The strip became
       54 um for routing. ``test=workload`` passed at 3.27.
   * - R10
     - The IR budget gave 0.6% to the partition and 1.8% to the top. Earlier
       ASAP7 blocks dropped about 0.2% inside, while the top at 1.2 to 1.7
       W/mm² with one source point per bump came to 2.1 to 2.9%, and more
       with VDD and VSS sharing the 50 um bump grid.
     - high
     - 0.3% to the partition and 2.1% to the top at the workload's power
       (3% at 1.25 times). Bumps alternate VDD and VSS at 50 um pitch, and
       each bump is modelled by the points where the M9 straps pass under
       its pad.
     - sign-off IR at both levels with the bump sources, at the sustained
       workload and, in a configuration of its own, at the shift workload
     - passed: on the new outline partition 0.09% VDD and 0.11% VSS, top
       1.46% and 1.23% at the sustained workload (128.1 mW); the first top
       run of the earlier outline read 7.00% and 9.94%, before the register
       files' clock gates and the top's grid and bump changes
   * - S1
     - A posting of ID X reaches the probe limit while the spill output is
       still full, and the compare stage holds it. Later postings of X wait
       behind it with their line already read. By the time they compare, the
       writes made in the meantime have left the two-deep merge, one of them
       writes back an old score, and an increment is lost.
     - high
     - No posting waits in the compare stage. A posting whose spill cannot
       leave is replayed to the read stage for the same line, so a merge
       cannot expire under it.
     - ``test=spill``, "repeated hits on one ID while spills are blocked"
     - passed
   * - S2
     - MBIST is started during a query. The test patterns overwrite the
       banks while the spill pointers are live, the drain then sends test
       data as false control beats, and the query's scores are lost.
     - high
     - MBIST starts only between queries with the queues, slices, drain and
       spill buffer empty. Any other start is refused and reported in the
       TAP's status register.
     - ``test=mbist``, "start during a query refused"
     - passed
   * - S3
     - A new posting of ID Y takes the last empty slot of a line just before
       a re-probe of ID X gets there, or the other way round, depending on
       queue timing. Which ID spills depends on timing, and a model with one
       fixed order flags correct hardware.
     - medium
     - The specification makes the placement order between IDs in flight
       free. The reference model accepts any legal outcome and checks each
       ID's total, the filtering and the partial flag.
     - ``test=hazards``, ``test=random seed=1`` and ``test=random seed=2``
     - passed

   * - F1
     - The top on the earlier outline is 521.2 x 208.4 um (108,633 um2).
       Two bank columns of four make the partition 142 um tall, the die
       208 um tall, and 2.5:1 then makes it 521 um wide. The top's own
       cells and spill banks fill about 7% of the area around the
       partitions, half of its placed cells are buffers, and the
       through-bus needs 3,808 repeaters over 521 um.
     - high
     - The partition is reshaped to four bank columns of two, 73.872 x
       85.59 um, and the row of four spans a die of 380.052 x 152.01 um
       (57,772 um2) at 2.5:1, with side columns of 22 um that hold the
       through-bus stages.
     - sign-off goals ``die_area_um2`` at both levels
     - passed: goals at both levels (partition 6,323 um2, top 57,772 um2)
   * - F2
     - Eight bank columns in one row leave four pin channels of 2 to 4 um,
       where each needs about 6 um of M3 and M5 for two banks' 213 wires.
     - high
     - Two rows of four columns, with a waist of 8.1 um between the rows.
     - the partition's global route (run record of the partition outline)
     - passed: 44 tracks over at global routing, detailed routing clean
   * - F3
     - Two columns facing each of two middles, the inner columns back to
       back. The banks block M1 to M4, so the logic that all eight slots
       share reaches the other half only over the north strip or a waist:
       631 to 821 nets over 294 to 547 tracks in five trials, with and
       without a spine between the halves and with each half's logic
       fenced.
     - high
     - The inner columns face a spine of 21 um that holds their four
       banks' slot logic and the shared logic, and the outer columns face
       side channels of 8.64 um. Only the outer columns' slots cross.
     - the partition's global route and sign-off of the partition
     - passed: partition routed clean, SIGNOFF PASS (setup +86.1 ps, hold
       +16.3 ps)
   * - F4
     - A spill bank beside the drain merge, 42 um tall in a strip of 54 um,
       takes about half of the strip's east-west tracks at its cut, where
       1,100 to 1,350 wires pass (about 600 tracks over before the tree).
     - medium
     - The spill banks stand at the west and east ends of the north strip,
       where few of those wires pass, with their pins towards the middle.
     - the top's global route
     - passed: the top routes clean (412 gcell edges over at global route
       before the tree's hold repair, none after detailed routing)
   * - F5
     - The spill banks met their 50 ps hold time at FF by 24 ps, only
       through the long wires from the middle of the strip. With the banks
       beside their logic or the wires shorter, hold needs chains of delay
       cells at their inputs.
     - medium
     - Each spill bank hangs on an ungated buffer of the top's tree two
       stages above the leaves, so it is clocked about two buffer delays
       ahead of the registers that feed it.
     - sign-off hold at FF, and the hold-buffer classes (no hold buffer at
       a macro input)
     - passed: no hold buffer at a macro input; sign-off hold passes in
       every mode and corner
   * - F6
     - Over a partition of 85.6 um the through-bus's 544 wires share M6
       with the partition grid's straps: 1,337 tracks, of which the straps
       at 2.7 um take about a quarter.
     - medium
     - The bus keeps to M6 over the partitions, with repeaters only in the
       channels (1,632 against 3,808), and the partition grid keeps its M6
       pitch of 2.7 um, which leaves about 990 free tracks.
     - the top's global route (M6 use)
     - passed: M6 at 50% of its capacity at global route, detailed routing
       clean
   * - F7
     - The top's flow constraints timed ``scan_en`` against ``clk`` at
       1.25 ns, a path that no mode has (func holds it at 0, shift and
       capture at constants), about 300 ps short into the partitions.
       Repair spent cells on it and it hid real paths.
     - medium
     - ``scan_en`` stays untimed in the flow, as ``test_mode``, and free,
       so that the shift paths keep their hold repair.
     - the same netlist laid out with and without the old constraint
       (run record of the top outline)
     - passed: with scan_en untimed, 3,035 setup ends failing at placement
       against 8,624, and 3,832 hold buffers against 6,066
   * - F8
     - Three figures passed by little: hold buffers at 7.85% of the top's
       cell area against 8%, the first phase gap at SS at 1.53 ns against
       1.5 ns, and the top's IR drop at 1.97% against 2.1%.
     - medium
     - Aims of 6%, 1.6 ns and 5% below each level's IR limit, met by the
       causes: the spill banks' branch, the flow's ``scan_en``, the phase
       trees and the grid.
     - buffer and hold-class scripts, phase separation, sign-off IR
     - partly: hold buffers 6.54% at the top (aim 6%, 4.74% partition, 5.87%
       whole); smallest phase gap 1.645 ns at SS; IR 1.46% VDD and 1.23% VSS
       at the top, 0.09% and 0.11% at the partition
   * - F9
     - With the row 331 um wide, the drain streams of the outer partitions
       run up to 110 um to the drain merge. Synthesis, which saw about
       100 ps there where global routing found 250 to 400 ps, built the
       merge's 31-bit score compare as a ripple of a dozen gates, which
       missed by 90 to 180 ps.
     - high
     - The top is synthesized twice, the second time with the floorplan of
       the first, and with 250 ps less on paths from the partitions' drain
       pins.
     - sign-off setup of the top
     - passed: top setup +24.8 ps at sign-off
   * - F10
     - The north strip's units stood in one fence over both sides of the
       drain merge, free to go to either side, and the top's own dozen
       gates in no fence, so only in the side columns. On a partition whose
       views changed only in their timing, the placer split the ingress and
       the hash units across the merge, whose one-cycle paths run from the
       post_* pins through the hash into the ingress's credits (-172 ps at
       global route). The phase generator stood at one end of the south
       strip, and phase 1 reached slice 0's mux about 280 ps after phase 2
       (gap 1,491.6 ps against 1,500).
     - high
     - The strip is parted at the merge: the ingress, the hash units, the
       crossbar's sources, the configuration and the top's own gates west
       of it, the MBIST units and reset synchronizers east. The phase
       generator stands at the middle of the south strip. A repair stage on
       the routed database mends the last hold and slew misses.
     - sign-off of the top; the project's phase check
     - passed: phase gap 1,673.2 ps; top setup +33.9 ps, hold +5.6 ps
   * - T1
     - The tree builder copies each domain's clock mux near its loads, and
       registers behind the top's mux and behind its copy see phase 0 about
       50 ps apart. Read as a phase that reaches the copies over repair
       buffers of its own, this would want a balanced tree from the phase
       generator to every copy's test input.
     - medium
     - None needed at the copies: the test inputs of a mux and its copy are
       on one net behind one buffer, 0.4 ps apart at most (SS and FF, every
       phase, before and after), and ``clk`` sees the same 50 ps between the
       two subtrees in ``func``. The spread at the flops is the tree's own,
       timed with its common part credited once the phases are defined
       where they are generated (T2).
     - ``make phase-spread`` at SS and FF, before and after
       (runs/phase_clocks.rst); sign-off hold in shift and capture
     - passed: top hold in shift +26.5 ps (SS), +4.1 ps (FF)
   * - T2
     - The test modes created each phase at the test input of its domain's
       clock mux and, by a name pattern, at each copy's. The way from the
       generator to the muxes was then source latency, which the router's
       timer does not credit: the project's flat timing read hold in shift
       -25.7 ps (SS) and -22.0 ps (FF) on paths that sign-off timed
       positive, the top's flow repaired hold a second time for it, and the
       hand-off files wrote one reconvergence spread for a clock with two
       sources (0.064 ps on 564 ports).
     - medium
     - Each phase is created at the inverter behind its ring register in the
       phase generator, one source a phase; the second hold pass is gone;
       the hand-off comparison allows the timer's float step at the test
       modes' times (0.004 ps were left on 8 ports).
     - flat timing in every mode at SS and FF; ``make handoff-check``; the
       hold classes (runs/phase_clocks.rst)
     - passed: flat hold +25.3 ps (SS), +1.5 ps (FF) in shift and capture;
       hand-off equal within 0.0101 ps
   * - T3
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` handed both flags
       to the sign-off command, which refuses them together, so the release
       build of release 1.0 ended FAIL without a sign-off run.
     - low
     - ``make signoff`` refuses ``--record`` with the way to take the
       record; ``make signoff-record`` takes it level by level, the
       partition first.
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` (refused with
       the message); ``make signoff`` and ``make signoff
       SIGNOFF_FLAGS=--release`` from clean checkouts (runs/release.rst)
     - passed
   * - B1
     - No run filled a line past its fifth slot and then hit those entries,
       and none looked at the slot an entry went to. A table that inserts
       into the highest empty slot instead of the lowest passed all twelve
       runs, and so did five mutants of the deep-line flags (a change that
       reads banks 5 to 7 only for a line that has held an entry there),
       each of which can lose a line's late entries.
     - medium
     - The register-file model notes the slice, slot and line of each write
       while a case watches. New cases fill one line in all eight slots in
       arrival order, hit slots 5 to 7 between inserts into other lines,
       probe the next ID on to the next line and spill one past the probe
       limit, check the swept line in the next query, hit slots 5, 6 and 7
       in the cycles right after their inserts, and hit slot 5 of every
       line from the banks in a query of the line's own.
     - ``test=spill`` "full line" and "swept line"; ``test=hazards`` "late
       slots"; ``test=queries`` "first deep entry"; the mutants of the
       deep-line partition
     - passed on the frozen RTL. The deep-line change passes the mutants
       check with it (26 of 30, 18 of 20): of its five flag survivors one
       is caught, and four change only which banks are read
   * - B2
     - Two entries a beat is a rule of the partition's drain port, which
       the bench cannot see, and no drain time was specified. A slice that
       sends one entry a beat after a line's first beat passed every run
       (a mutant at each level).
     - low
     - The specification gives the drain's rate, and the interface
       description bounds a full table's drain at the top's ports, 4,740
       cycles from END_QUERY to the end-of-query beat (the design takes
       4,610).
     - ``test=queries`` "full table"; the mutants at both levels
     - passed: 4,610 cycles; both drain mutants caught (4,866 and 5,634
       cycles)
   * - B3
     - The project's flat timing read hold in ``func`` at FF as +0.3 ps on
       ``post_data`` into the ingress's slot registers, where sign-off read
       +5.6 ps. The flat session counted every port budget from the
       register nearest the mean clock arrival of all registers, the
       partitions' among them, which the tree clocks earlier, and so
       launched each input 6.5 ps early.
     - low
     - The flat session takes the mean of the top's own registers, as
       sign-off and the hand-off constraints do. On output ports sign-off
       stays the kinder timer by about 21 ps at FF, because it takes the
       reference register's late arrival for setup and its early one for
       hold. This is listed, not changed.
     - ``make flat-timing`` and ``make flat-timing-negative``
     - passed: hold +5.9 ps on that path; the damaged inputs still fail
   * - E1
     - The three planned top-level changes (slot words at the queues,
       launch inverters, the ``scan_en`` tree) remove at most about 5,100
       buffers as counted on release 1.1, and fewer on release 1.2. The
       slot words still cross 150 to 250 um from the hash registers to the
       far queues, which the repair would buffer with about 650 cells, so
       the top would come to about 16,000 against 15,500.
     - medium
     - The causes were counted again on release 1.2. The hash-to-queue
       wires, the partitions' drain and spill streams and the spill banks'
       ports get a repeater about every 90 um, placed on purpose and kept
       out of the repair, and are counted in the target. The spill MBIST
       engine joins the drain in the merge fence, which reads the same
       bank data.
     - ``make repair-nets`` and ``make buffer-causes`` on release 1.2 and
       on release 1.3 (runs/power_round2.rst)
     - passed: 15,010 buffers and inverters, 1,236 of them strip
       repeaters
   * - E2
     - The first through-bus stage's scan flops have only QN, and an INVx1
       restores the polarity and drives the 95 um first hop. The kit has no
       strong flop, a BUFx4f beside the driver missed setup by 142 ps at
       global route, and a buffer behind the inverter adds 544 cells to a
       fence about 60% full.
     - medium
     - Each INVx1, with any buffers that timing-driven placement chained
       behind it, is replaced by an INVx13 beside its flop, kept out of the
       repair with its hop. The first stage's fence widens from 8.1 to
       9.18 um. The bus keeps its two register stages.
     - top global route and sign-off timing on ``feat_in`` to the first
       channel; the fence's utilization
     - passed: no repair buffer on the first hop (2,467 in release 1.2),
       sign-off setup +78.5 ps at the top
   * - E3
     - A wire stage at the queue end sits behind the same long wire and
       does not shorten it. The ingress credits are taken at the ingress and
       returned when the slice takes the posting, so they already cover
       such a stage; counting its words again loses up to four of nine
       places, toward the 4-entry queue's 2.8 to 3.0 postings a cycle.
     - medium
     - A stage would go midway in the merge fence, with the credits
       unchanged and the stage in the crossbar's empty flag. Timing did not
       need one: the queue copies take the source register's edge, and the
       crossbar's empty flag now includes each copy's target bits.
     - ``test=workload`` (at least 3.0) and the barrier runs; the latency
       assertion
     - passed: 3.269 postings a cycle, latency unchanged, no stage added
   * - E4
     - A stage at the ninth edge contradicts the interface description's
       eighth-edge write.
     - low
     - No stage was needed, so the write stays at edge 8 and the
       specification and interface description stand; the specification's
       edge table names the queue copies at edge 2.
     - the bench's latency assertion
     - passed
   * - E5
     - The plan asked for ``scan_en``'s "same input delay", but
       ``scan_en`` is untimed at the top since F7, and a 1.25 ns path
       would bring back the repair and the hidden paths that F7 removed.
     - low
     - ``scan_en`` stays untimed and static in each mode. Its tree is built
       for transition and load after global placement, and its settling
       time from the port to the last load is stated in the integration
       notes.
     - the top's electrical check; ``make scan-en-settling``; the
       integration notes
     - passed: transition within the library's 320 ps limit

   * - G1
     - Each entry of a table beat compared with the running maximum alone
       cannot pick the larger of the two: with a maximum of 100 and a beat
       of 200 and 300 both compares say greater, and a fixed-priority
       select loads 200, at the start of almost every drain.
     - medium
     - The beat's larger valid score is taken first and registered on the
       take, then compared with the maximum at the next edge.
     - the patched bench: the field against the patched model at every
       end-of-query beat of every run, and the tap run's last-beat cases
       with the second entry larger and with the first larger
     - passed: bench 17 of 17 and gatesim 24 of 24 with both patches;
       the select that loads the first of two entries fails four runs
   * - G2
     - A maximum loaded only on a take never sees the last beat's
       registered score, a beat register that is not cleared carries one
       query's score into the next, and an empty spill buffer with a last
       beat below MIN_SCORE leaves no readout or flush between the last
       take and the response.
     - medium
     - The beat register has a valid bit, the maximum loads on the edge
       after each take, and both clear at reset and when the end-of-query
       beat is accepted. The drain's states put three edges between the
       last table take and the loading of the end-of-query beat (the
       specification's edge table), and the maximum is final after one, so
       the beat needs no wait of its own. An explicit wait in the candidate
       register's load, tried first, put 259 more registers into the ECO's
       changed set and failed sign-off's equivalence on them (below).
     - the tap run's case with an empty spill buffer and the last beat
       below MIN_SCORE, followed by a query with a lower maximum; the
       bench's assertion of the three edges at every end-of-query beat
     - passed: every run's closest end-of-query beat is three edges after
       the last table take (four in test_mode)
   * - G3
     - The ECO's new flops load leaves of the ``scan_en`` tree, which is
       kept out of the repair, and a clock gate added for them would put
       them one stage later on phase 0, so release 1.4 could give back
       both fixes of release 1.3.1.
     - medium
     - The ECO's floors are release 1.3.1's figures: every input on a net
       built on purpose at most 288 ps at SS, and the shift phases at
       least 1.6 ns apart. New flops hang on existing leaf nets of the
       top's clock tree, and take ``scan_en`` from leaves that have room
       below the tree's 64 loads, so no leaf needed resizing.
     - ``make kept-slew`` and the phase check on the ECO's layout
       (``make eco-final-checks``)
     - passed on the ECO's layout: worst input on a net built on purpose
       255.0 ps at SS, closest shift phases 1,666.7 ps at SS and
       1,838.8 ps at FF
   * - G4
     - The routed top is filled, so with every start cell locked there is
       no free site for the ECO's cells; removing fill removes start
       cells, and refill and antenna cells would count as added cells.
     - low
     - Fill comes out only around the new cells in the merge fence.
       Sign-off's frozen placement comparison leaves fill out, so only the
       swept gates and the renamed registers are listed under except; the
       added-cells goal counts placed cells, which leave fill, taps and
       antenna cells out.
     - the ECO's frozen check and its added-cells goal
     - frozen check passed; the added-cells goal is missed, 659 placed
       cells added against 618 allowed (runs/eco_highest_score.rst)

One smaller fault was fixed without a row. The die height in the first cut
did not add up from its parts, and the specification now states the margins.

The first reading also recomputed the following and found no failing case:
the one-cycle compare, add and select loop at the slow corner, the two-deep
merge, the latency of 8 cycles against 10, the through-bus between its two
stages, the port budgets, the pin counts per edge, the through-bus tracks on
M6 and the separation of the scan phases.
