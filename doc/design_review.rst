Design review
=============

Before design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it,
recomputed its budgets and reported only faults they could show with a
failing case. Rows R1 to R10 come from that review and rows S1 to S3 from a
second review of the revised plan. Each fix is now part of the specification.

The last column says whether the covering test or run has passed. The
testbench runs are named by their plusargs (``test=spill`` and so on), with
the case inside the run in quotes where one is named. The bench results are
from the sign-off bench check on the frozen RTL (commit 234df1f) with the
bench of commit 665639d. The scan
simulation ran on the final netlists, and sign-off's crossings and IR
checks on the routed levels of commit a8e1e45.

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
     - sign-off IR at both levels with the bump sources, and the project's
       IR script for the shift workload
     - passed: partition 0.13%, top 1.92% VDD and 1.97% VSS at the
       sustained workload (after the register files' clock gates and the
       top's grid and bump changes; the first top run read 7.00% and
       9.94%); the shift workload (60.6 mW against 127.5 mW) passes the
       project's IR script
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

One smaller fault was fixed without a row. The die height in the first cut
did not add up from its parts, and the specification now states the margins.

The first review also recomputed the following and found no failing case:
the one-cycle compare, add and select loop at the slow corner, the two-deep
merge, the latency of 8 cycles against 10, the through-bus between its two
stages, the port budgets, the pin counts per edge, the through-bus tracks on
M6 and the separation of the scan phases.
