Specification
=============

The block accumulates per-document scores for one query of the search
accelerator. Postings (document ID, score increment, term tag) arrive four to
a beat. Each ID is hashed to one of four table slices and to a home line in
that slice. The slice adds the increment to the entry that holds the ID, or
inserts the ID into the first empty slot of the line. At the end of the query
the four tables and the spill buffer are drained, table entries are filtered
against a minimum score, and the survivors go out as candidates.

We build it in ASAP7 at 800 MHz as a top level, ``hacc_top``, with four
identical hardened partitions, ``hacc_slice`` (instances ``u_slice0`` to
``u_slice3``), one slice each. The block holds about 100,000 placed cells and
34 macros. The ports, encodings and registers are specified in the Interface
document, and this page does not repeat its tables.

Units
-----

The top level's units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``hacc_ingress``
     - input register, slot decode and the command barrier
   * - ``hacc_hash`` (four)
     - XOR-matrix hash of each slot's ID into 2 slice bits and 7 line bits
   * - ``hacc_crossbar``
     - 4x4 routing of slots to slices, with one 8-entry queue per slice
   * - ``hacc_spill``
     - spill buffer of two 256x64 single-port banks with their arbiters
   * - ``hacc_drain``
     - merge of the slices' drain streams and the spill buffer, minimum-score
       filter, packing four candidates to a beat
   * - ``hacc_config``
     - configuration registers, status counters and the response builder
   * - ``hacc_feat_pipe``
     - the 544-bit feature-fetch through-bus, two register stages without reset
   * - ``hacc_test``
     - TAP, MBIST sequencer, the spill banks' MBIST engine, shift phase
       generator, clock muxes and reset synchronizers

Each partition contains ``hacc_slice_in`` (input register), ``hacc_probe``
(the probe pipeline), ``hacc_table`` (eight bank wrappers with their MBIST
muxes, and the deep-line flags ``hacc_deep_lines``), ``hacc_slice_drain``
(the drain sweep and the table clear) and ``hacc_slice_mbist`` (a March
engine on all eight banks).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Period or length
     - Use
   * - ``clk``
     - clock
     - 1.25 ns
     - core clock, the HBM3 pin rate over eight, port on the north edge
   * - ``scan_clk``
     - clock
     - 2.0 ns
     - test clock, port on the south edge, clocks only the phase generator
   * - ``scan_phase0`` to ``scan_phase4``
     - generated clocks
     - 10 ns, high for 2 ns
     - shift and capture clocks, rising 2 ns apart. Phase 0 clocks the top
       and phase k+1 clocks ``u_slice<k>``
   * - ``tck``
     - clock
     - 20 ns
     - TAP clock, asynchronous to ``clk`` and ``scan_clk``
   * - ``func``
     - mode
     -
     - ``test_mode`` 0, all domains on ``clk``, MBIST runs here
   * - ``shift``
     - mode
     -
     - ``test_mode`` 1 and ``scan_en`` 1, each domain on its phase
   * - ``capture``
     - mode
     -
     - ``test_mode`` 1 and ``scan_en`` 0, on the same phases as shift. Each
       domain captures once per 10 ns
   * - ``rst_n``
     - reset
     - at least 8 ``clk`` cycles
     - active low, asserted asynchronously, resets the ``clk`` domains
   * - ``trst_n``
     - reset
     - at least 1 ``tck`` cycle
     - active low, asserted asynchronously, resets the TAP

A clock mux per domain selects ``clk`` when ``test_mode`` is 0 and the
domain's phase when it is 1. The partition has a single clock port, ``clk``,
and its constraints name the clock on that port ``clk`` in all three modes,
with a period of 1.25 ns in ``func`` and 10 ns in ``shift`` and ``capture``.

Postings, commands and candidates
---------------------------------

Each 64-bit slot of a ``post_data`` beat is decoded by its 8-bit tag. Tag
8'h00 is an empty slot, 8'hFF is a command and any other tag is a posting with
a 32-bit ID and a 24-bit increment. A posting with a zero increment is
discarded at the ingress, which means no stored score is ever zero. Commands
write a register, read a register or end the query, and each is answered by
one response beat on ``cand_*``.

Each 64-bit slot of a candidate beat carries an ID, a 31-bit score and a
partial flag. Because a stored score is never zero, score 0 marks the other
slot kinds: an empty slot in the last beat of a query, and in slot 0 a
response or the end-of-query beat. The exact bit fields, opcodes and status
codes are given in the Interface document, sections Posting slots, Commands
and Candidate and response beats.

Every command is a barrier. The ingress splits a beat at a command, and the
command takes effect only after all postings ahead of it have been written (to
a table or to the spill buffer, or dropped) and all slices report ``idle``.
Slots behind it are hashed no earlier than the cycle after it takes effect.
END_QUERY also holds everything behind it until its end-of-query beat has been
accepted on ``cand_*``. A posting right behind it therefore belongs to the
next query and finds an empty table.

Configuration registers
-----------------------

The registers hold the block identifier, the nine hash row masks, the probe
limit (lines a posting probes before it spills), the minimum score for table
candidates, a status bit for an active query and three counters (postings
accepted, spilled and dropped in the current query). The hash masks and the
probe limit can be written only between queries, that is after reset or an
end-of-query beat and before the first posting. A write during a query is
refused with an error response. Changing either in mid-query would send later
postings of an ID to another line or slice, splitting its score between a
table entry and partial sums or stranding it below the filter. The register
map, reset values and access rules are in the Interface document, section
Registers.

Pipeline and latency
--------------------

A posting accepted on ``post_*`` without contention is written to its bank at
edge 8, counted from the accepting edge. The limit is 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - hash register
   * - 2
     - crossbar source register, a copy in each slice queue that takes the
       slots targeting that queue
   * - 3
     - slice queue write
   * - 4
     - queue output register, which drives the partition port
   * - 5
     - partition input register
   * - 6
     - bank samples the read address
   * - 7
     - compare, add and select registered
   * - 8
     - bank samples the write

The two spare cycles are kept for a wire stage in case the crossbar cannot
reach the far slices in one cycle.

Probe pipeline
--------------

A probe reads one line, the same address in the banks that can hold the
line's entries (the read rule below). In the next cycle
the eight IDs are compared with the posting's ID, the first match or else the
lowest-numbered empty slot is selected, and the new word is registered for the
write. A posting that hits an entry updated in the cycle before must see the
new score, so compare, add and select form a one-cycle loop. To make it fit we
add the increment to all eight slot scores in parallel with the compare and
select one of the sums afterwards. Scores saturate at 2^31-1.

A probe compares in the cycle after the edge that sampled its read address.
Two writes to the line can be missing from the bank data at that point. One
was registered on that same edge and reaches the bank only on the next edge.
The other was taken by the bank on that edge, where a read and a write to one
address meet. The compare stage therefore merges both write registers into the
bank data, newest first, before it compares. For example, when two postings of
one ID follow each other, the second takes the score from the first one's
write register and not from the bank. With this two-deep merge no probe works
on a stale line, and no result depends on what the macro returns for a read
and a write to one address in one cycle.

Read rule. Entries are added only within a query, each at the lowest empty
slot, and only a sweep or a clear empties a line, and then the whole line, so
the valid entries of a line are always its first slots. Each line has a
deep-line flag (128 flops a slice, ``hacc_deep_lines``):

- A probe of a line reads banks 0 to 4, and banks 5, 6 and 7 as well when the
  line's flag is set. The flag is read in the cycle in which the banks sample
  the read address. A bank that is not read gives its word as empty to the
  compare.
- The flag is set by the edge that writes an insert of a new ID into slot 5,
  6 or 7 of the line, the same edge that writes the bank. A hit on an entry
  does not change it.
- The flag is reset by the edge at which the drain sweep writes the line
  empty, and by the edge at which the table clear writes it empty. The clear
  runs after every release of ``rst_n`` (functional mode) and after every
  MBIST run, so both leave every flag reset. MBIST's own writes leave the
  flags alone.
- In ``test_mode`` the flags are scan flops and hold pattern data after scan.
  The reset that must follow the fall of ``test_mode`` (interface
  description, Resets) runs the clear, which resets them with the table.
- The drain sweep, the table clear and MBIST read all eight banks.

A flag that reads 1 for a line with nothing in slots 5 to 7 only costs the
power of three reads. A flag that reads 0 for a line with an entry there would
lose that entry, so the flag is set no later than the edge that writes the
bank. A flag read in the cycle of its own update is stale in the way that the
bank data is, and the two-deep merge above covers both. For example, a line
with five entries is read from banks 0 to 4, and a posting that inserts into
slot 5 sets the flag; a posting of another ID to that line one cycle later
still reads banks 0 to 4 and finds slot 5 in the write register, and the next
one reads all eight banks.

At the sustained workload the banks read 16% fewer words than when every
probe read all eight (the workload run, 169,411 against 201,856 bank reads),
and most of a bank's power is its read clock (Scan, MBIST and the TAP,
below, on the register files' clock gates). A count of the
entries in each line would save more (27%), but its 384 flops and their select
took the partition to 56% utilization against the 52% that the floorplan is
built for, and the flag takes 128.

If the line holds the ID or an empty slot, the new word is written. If the
line is full without a match, the posting goes back to the read stage with the
next line (modulo 128). If it is full and the posting has reached the probe
limit, the posting moves to the slice's spill output, where ``spill_valid``
holds it until ``spill_ready`` takes it.

A posting never waits in the compare stage. If the spill output is still
occupied when a posting needs it, the posting is replayed to the read stage
for the same line and tries again when it comes round. Re-probes and replays
take the read stage ahead of new requests, which wait in the input register
with ``req_ready`` low and hold no bank data. Every posting therefore moves
from the read stage to the compare stage in consecutive cycles, and the
two-deep merge always covers the writes it could have missed. If the compare
stage could stall instead, a posting held behind a blocked spill would see its
merge expire and write back an old score, and an increment would be lost.

Postings of different IDs in flight may be placed in either order. Suppose
line 17 has one empty slot, ID X is re-probing from line 16 and ID Y has its
home at line 17. Either may take the slot, and the other moves on to line 18
and, at the probe limit, spills. The reference model accepts any such outcome
and checks each ID's total, the filtering and the partial flag. For each ID,
all postings of a query land in one table entry or all of them spill. That
holds because entries are never removed during a query, all postings of one ID
walk the same lines, and the merge gives each probe the current line.

Spill buffer and drain
----------------------

Spill bank 0 serves slices 0 and 1, and bank 1 serves slices 2 and 3. Each
bank is fed through a short FIFO with round-robin arbitration between its two
slices. When a bank is full its slices spill into the other bank, and when
both are full a spilled posting is dropped and counted. Spills from two or
four slices in one cycle are taken in turn.

At END_QUERY each slice sweeps its 128 lines, sends the valid entries two to a
beat and writes each line back as empty after reading it, which leaves a clear
table for the next query. A slice loads a beat at most every second cycle,
since ``drain_ready`` is registered on each side of the partition boundary,
and it needs one cycle more to turn to the next line. A full line of eight
entries therefore takes nine cycles and a full slice 1,152. The merge takes
the slices one after another, so a full table leaves at one entry a cycle,
half of what the candidate port could carry (the bound is in the interface
description, Commands). During a sweep no probe is in flight, because the
command barrier has emptied the pipeline, and the sweep owns the read port.
The drain merges the four slices' streams with the spill buffer, drops table
entries below MIN_SCORE and packs four candidates to a beat. Spill entries
bypass the filter and carry the partial flag. The spill pointers are reset
once the spill buffer has been read out, and the end-of-query beat follows the
last candidate. ``idle`` is low while a slice sweeps, clears its table or runs
MBIST.

Highest table score. The end-of-query beat carries the highest score among
the query's table entries in slot 1, bits 94:64 (bit 95 is 0), so that the
host can set the next query's MIN_SCORE without reading every candidate.
Entries below MIN_SCORE count, spilled postings do not, and a table without
entries gives 0. The field clears with the counters when the end-of-query
beat is accepted, and at reset. Other responses carry 0 there, and so does
the end-of-query beat of releases before 1.4.

The drain keeps the maximum beside the filter. A table beat brings two
entries, so the larger of its valid scores is registered on the take,
together with a valid bit, and the 31-bit maximum loads from that register
at the next edge. Each edge then has one compare. Comparing each entry with the maximum alone would be wrong.
With a maximum of 100 and a beat of 200 and 300, both compares say greater
and a fixed-priority select loads 200. The register and its valid bit clear
with the maximum. The value is written into the response as the candidate
register loads the end-of-query beat, so no other unit changes.

The end-of-query beat cannot come before the register is empty, because
the drain's states put at least three edges between the last table take and
the beat, and the maximum is final after one. The shortest path from the
last table take (edge 0) to the end-of-query beat has an empty spill buffer
and a last beat below MIN_SCORE, with nothing left to pack. The bench
asserts the three edges at every end-of-query beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Drain
     - Highest score
   * - 0
     - last table take, the readout starts
     - larger score and valid bit registered
   * - 1
     - the empty spill buffer's one readout beat, valid and last at once, is
       taken, and the flush starts
     - maximum loaded and final, valid bit clear
   * - 2
     - the flush finds nothing packed and ends, the response buffer takes
       the end-of-query beat
     -
   * - 3
     - the candidate register loads the end-of-query beat
     - maximum written into slot 1

Packed candidates, spill entries or a candidate register still waiting on
``cand_ready`` only add edges, so the end-of-query beat is loaded at least
three edges after the last table take, and the maximum is final two edges
before that.

Throughput
----------

Peak input is four postings a cycle, and the sustained workload at half
occupancy must average 3.

The peak holds for beats that carry one posting for each slice, each of
which finds its line at the first probe (a hit, or an insert into an empty
slot), with ``cand_ready`` high. The testbench's full-table fill is such a
stream, 1,024 beats of new IDs taken at one beat a cycle.

The sustained workload starts from a table holding 2,048 IDs, 512 in each
slice, which is half of its 4,096 entries. Every cycle then offers a beat of
four postings. Each posting is, with a chance of 2%, an ID never posted
before, and otherwise an ID drawn uniformly from those already posted, with
an increment of 1 to 1,000. ``post_valid`` is high in every cycle,
``cand_ready`` is high throughout, and the rate is the number of postings
accepted over 3,000 cycles, from 200 beats after the fill. About 300 new IDs
arrive over the run.

A simple queue model of the ingress with four postings offered a cycle,
random slices and 3 to 10% re-probes accepts 3.15 to 3.4 a cycle with 8-entry
queues, 3.4 to 3.6 with 16 entries and 2.8 to 3.0 with 4. We take 8 entries, which keeps the top near its cell estimate. The
testbench's workload run measures the real figure, and the queues grow if it
falls short.

Memories and probe width
------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Use
     - Count
     - Wrapper
   * - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6 um
     - table banks, one word is ``{valid, score[30:0], id[31:0]}``
     - 8 per slice, 32 in all
     - ``hacc_ram_1r1w_128x64``
   * - ``fakeram_256x64`` (single port)
     - 16.72 x 42.0 um
     - spill buffer
     - 2
     - ``hacc_ram_sp_256x64``

The PDK's Verilog for the register file has the ports of a single-port RAM, so
the testbench uses a model written against its LEF and Liberty. Both macros'
Liberty views are typical only. Figures that rest on them are estimates and
carry a 10% derate. Clock gates, clock muxes and synchronizers also sit behind
wrappers.

``PROBE_WIDTH`` is the number of slots per line, from 4 to 8. A slice has one
bank per slot, and the block holds 4 x ``PROBE_WIDTH`` + 2 macros. We plan on
8 (34 macros). The first synthesis counts the cells by unit against the
estimates of 21,000 per partition and 16,000 in the top, and the width is set
to the value that comes nearest to them. The run record of the first synthesis
gives the count and the width chosen, and the sizes below are redone from it.

Resets
------

``rst_n`` resets all registers of the ``clk`` domains, in the top and in the
slices. Postings in flight are lost, and the queues, spill pointers, counters
and configuration return to their reset values. A running MBIST stops. The
TAP, the phase generator and the through-bus are not affected.

Each domain has a reset synchronizer whose two flops clear asynchronously. The
synchronized reset falls as soon as ``rst_n`` is asserted and rises two
``clk`` edges after ``rst_n`` is released. Core registers use synchronous
resets because ASAP7's scan flops have no asynchronous reset, so each needs
one rising edge of ``clk`` while its synchronized reset is low. A clock gate
in front of registers that have a reset value must be open while that reset is
low. The minimum length of 8 ``clk`` cycles gives that edge in all domains
with a wide margin, even for a pulse that begins just after an edge. The
slices' clear follows by itself after release. Each slice sweeps its 128 lines
and writes them empty with ``req_ready`` low, and ``post_ready`` stays low
until all four are clear (132 cycles after release). The clear starts from the reset
state and does not depend on how long ``rst_n`` was held.

While ``rst_n`` is low, ``post_ready`` and ``cand_valid`` are low. In the
first cycle after it rises they are still low, because the synchronizers hold
reset for two more edges and the clear then follows. An MBIST start bit held
high across ``rst_n`` does not start a new run, because an engine re-arms only
after it has seen start low. The sequencer refuses such a start instead, so
that the host polling MBIST_STATUS sees done. It raises done for the refusal
once the reset has ended and the TAP has seen done low, as the section Scan,
MBIST and the TAP explains.

``trst_n`` clears the TAP's flops asynchronously. The TAP is in
Test-Logic-Reset, with IDCODE selected and the MBIST start bit low, as soon as
``trst_n`` is asserted, whether ``tck`` is running or not. One ``tck`` cycle
is therefore ample. The ``clk`` side sees the start bit fall through its
two-flop synchronizer two edges later and stops any running engine. The slices
then clear their tables before ``req_ready`` rises again. The start bit stays
low until the TAP writes it again, which takes many ``tck`` cycles, so the
``clk`` side does not rely on ``trst_n`` itself staying low. The ``clk``
domains are otherwise untouched.

In ``test_mode`` the reset synchronizers are bypassed and the tester drives
the core's reset directly. There the minimum length is 20 ns, two periods of
the shift phases, so that every domain sees one rising edge of its phase
while the reset is low, whatever its offset. ``rst_n`` has no path to the phase generator.

Scan, MBIST and the TAP
-----------------------

The top and each partition shift on a separate phase, which spreads the shift
current over five edges in each 10 ns. The phase generator is a five-flop
one-hot ring on ``scan_clk``. It is held in reset while ``test_mode`` is 0 and
is released through a synchronizer on ``scan_clk`` when ``test_mode`` rises. A
pattern that pulses ``rst_n`` therefore never disturbs the phases. An
assertion in the generator checks that exactly one phase is high. Paths
between domains in capture are timed from phase to phase, and their hold is
met by construction because no two phases rise together.

Every flop is on a scan chain except the TAP, the phase generator, the first
stage of each two-flop synchronizer and the reset synchronizers, whose flops
have an asynchronous clear. Each domain has eight chains balanced by length,
40 in all. ASAP7's scan flop has only an inverted output, so the chains
invert. Clock gates take ``scan_en`` on their test enable, except those of
the register files (below).

Each register file port is clocked through a clock gate of its own, which
passes an edge only in a cycle that reads or writes that port. The register
file's Liberty charges its clock pins on every edge, about 2.2 mW a port at
800 MHz, and a probe reads five or eight banks of a line (the read rule,
Probe pipeline) but writes only one of them. The banks are idle in test mode, since ``test_mode`` holds their
enables low, so these gates have their test enable tied low and leave the
banks unclocked in shift and capture.

MBIST runs at speed on ``clk`` in ``func``. Each slice runs a March C- test on
its eight banks in parallel and the top runs one on the spill banks, which
sets the length of a run (Interface, Test access port). The TAP (IEEE 1149.1, with
BYPASS, IDCODE and the MBIST control and status registers) starts the run
through a synchronizer into the ``clk`` domain. An engine starts on a rising
edge of the synchronized start and re-arms only after it has seen start low.

MBIST starts only between queries, with the slice queues, the slices, the
drain and the spill buffer empty. A start at any other time is refused. The
refused bit and done rise in the TAP's status register, fail stays 0 and
nothing else changes. A run in mid-query would overwrite the banks under live
spill pointers, the drain would then send test data as candidates and false
control beats, and the query's scores would be lost. While a run is active
``post_ready`` and ``req_ready`` are low. When an engine stops, at the end of
a run or because start fell, its slice clears the table and the spill buffer
is left empty before traffic resumes.

Only done is synchronized back into ``tck``. The fail and refused bits are
held stable from before done rises until done falls, and the TAP takes them
into its own registers on the first synchronized sample of done high. A
separate synchronizer for fail could resolve differently from the one for done
in the same ``tck`` cycle and report a pass on a failing macro. The status
shows done only after two more samples have seen it high, so the bits taken
were still valid when taken. A reset clears done, fail and refused on the
same ``clk`` edge, and without those registers the TAP would, for two
``tck`` edges, show done with bits already cleared, which reads as a pass.
The TAP sends its latest sample of done back through a synchronizer, and the
sequencer raises done only while that sample is low. A done that falls for a
few ``clk`` cycles in a short reset therefore still reaches the TAP as a new
result.

The TAP learns of a reset only from these samples, so right after ``rst_n``
its status can still show the result from before. Take ``tck`` stopped
through the reset. On the first two rising edges after the release the
synchronizer takes done low, and the third puts the low into the samples,
which clears the status. Within a few ``clk`` cycles the sequencer raises
done with refused. The synchronizer and the three samples take it on edges 4
to 8, so a Capture-DR on the ninth edge or later reads 8'h81. Where ``tck``
runs during the reset, the edges that fall inside it already take done low,
and the refusal shows sooner.

Floorplan
---------

The die is a rectangle of 2.5:1 with its long side east to west, along the
through-bus. The four partitions stand in one row from west to east, with
plain channels of 11.952 um between them.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North strip
     - each slice queue above its partition in the lower band; ingress,
       hash, crossbar, configuration, drain and spill arbiters in the upper
       band, drain and spill together under the ``cand_*`` pins; the reset
       synchronizers, the clock muxes, the MBIST sequencer and the spill
       banks' MBIST engine; spill bank 0 at the west end and bank 1 at the
       east end, with their pins towards the middle
   * - West and east columns
     - through-bus stage 1 along the west edge and stage 2 along the east
       edge, beside the bus's pins
   * - South strip
     - TAP, phase generator and the test pins
   * - Channels
     - repeaters for the through-bus

In each partition the eight banks stand in four columns of two, with a
waist of 8.1 um between the two rows. The register file's pins are on its
west edge. The two inner columns face a spine of 21 um in the middle of
the partition, which holds the compare, add and select of their four banks
and the logic that all eight slots share (the select, the write and bypass
registers, the drain's beat multiplexers). The two outer columns face side
channels of 8.64 um. The input register and the queue interface sit in a
north strip of 8.1 um, with the signal pins. Test pins are on the south
edge under the spine.

The banks block M1 to M4 over their whole area and the partition routes on
M1 to M5, so a wire from east to west can pass a bank column only through
the waist or the north strip. With two columns facing each of two middles,
the logic that all eight slots share had to reach one half across the
other's banks, and 630 to 820 nets came to cross 510 to 550 tracks (the
run record of the partition outline). With the spine, only the outer
columns' slots cross, over the waist and the north strip.

Partitions route on M1 to M5 and have their supply pins on M5. The top routes
signals on M1 to M7, and the through-bus crosses the partitions on M6. M8 and
M9 carry power alone. The bumps form an array at 50 um pitch with VDD and VSS
alternating, which puts each rail's bumps 100 um apart along a row: eight
columns centred on the die, from 15.03 um, and three rows from 25 um, 24
bumps in all, 12 of them over the partitions. The M8 and M9 straps repeat
every 5.556 um (18 to 100 um), with each bump column and row halfway
between a VDD and a VSS strap, so every pad spans three straps of its own
net. Over the partitions M6 comes every 2.7 um a net, twice the density of
the rest of the die, and M7 every 2.682 um everywhere (1/32 of the
partition pitch, so that no M7 strap stands on a partition's edge),
because a partition draws its 26 mW through thin M5 straps. For sign-off each bump is modelled
as supply sources at four points along each M9 strap of its net under its
pad. We take the pad as 16 um wide, which is an assumption until the
package drawing gives it.

The core clock enters on the north edge. The top's tree delivers it to each
partition's ``clk`` pin early by that partition's insertion delay, so
registers on both sides of a partition boundary see about the same arrival.
Bank clock pins are balanced early against the flops that drive the bank
inputs, which absorbs the macros' 50 ps hold time without long chains of hold
buffers. Each bank port has a clock gate beside the bank's pins, and the
gates of a column hang on a branch buffer of their own at the partition's
clock port, three stages from the port. The spill banks hang on ungated
buffers of the top's tree two stages above its leaves.

Sizes
-----

The partition's core holds 3,051 um2 of cells, taps and banks on the
routed layout of the earlier outline, 2,247 um2 of it in the eight banks of
8.36 x 33.6 um. At 52% utilization that is a core of 5,870 um2. Two banks
and the waist make 75.3 um, and the north strip 8.1 um more, so the core is
83.43 um tall (309 rows) and 71.712 um wide (1,328 sites): four bank
columns of 8.36 um, two side channels of 8.64 um and a spine of 21 um. With
margins of 1.08 um the partition is 73.872 x 85.59 um (6,323 um2).

The north strip of the top is set by its wires, not by its cells. About
1,100 to 1,350 wires run east to west at every cut near the middle (the
crossbar to the queues, the slices' drain and spill pins to the middle, the
configuration to every slice, the spill banks' ports), whatever the die's
width, and a strip of 27 um offered only about 1,140 tracks on M2 to M7
once the supply straps were taken out. It is 54 um tall, with 24.3 um for
the queues and 29.7 um for the other units.

.. list-table::
   :header-rows: 1

   * - Part of the die
     - Height (um)
     - Width (um)
   * - partitions
     - 85.59
     - 4 x 73.872
   * - channels
     -
     - 3 x 11.952
   * - north strip
     - 54
     -
   * - south strip
     - 8.1
     -
   * - side columns
     -
     - 2 x 22.194
   * - core margins
     - 2 x 2.16
     - 2 x 2.16
   * - die
     - 152.01
     - 380.052

The height sets the width at 2.5:1, and the side columns take what the row
of partitions leaves. Each holds one stage of the through-bus, 544 scan
flops with their hold buffers, in a fence along the edge: 9.18 um for the
first stage, whose flops each drive the first hop through an INVx13 beside
them, and 8.1 um for the second. The die is 57,772 um2.

Budgets
-------

The external delays leave the following part of the 1.25 ns period inside the
block, and each port has its register next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside
   * - ``post_valid``, ``post_data``
     - 450 ps input
     - 800 ps
   * - ``post_ready``
     - 500 ps output
     - 750 ps
   * - ``cand_valid``, ``cand_data``
     - 500 ps output
     - 750 ps
   * - ``cand_ready``
     - 450 ps input
     - 800 ps
   * - ``feat_in``
     - 600 ps input
     - 650 ps
   * - ``feat_out``
     - 600 ps output
     - 650 ps

The requirements give one figure for each fabric stream. We read them as the
fabric's launch and capture times, so ``post_ready`` takes the output figure
and ``cand_ready`` the input figure. Between its two stages the through-bus
crosses the die in one cycle on M6, with repeaters in the channels.

Static IR drop may be at most 3% per rail at 1.25 times the power of the
heavier workload. Static drop scales with current, so at the workload's power
the limit is 3% / 1.25 = 2.4%. The partition is fed over its whole M5 grid,
and earlier ASAP7 blocks dropped about 0.2% inside. The top carries the
current from sparse bumps on thin M9. We therefore give 0.3% to the partition
and 2.1% to the top, since the two drops add. The power includes 1.5 mW per
register file and 0.8 mW per spill bank. The shift workload's power goes
through the same grid in the project's IR script.

The phases rise 2 ns apart at the generator and must reach their flops at
least 1.5 ns apart, which leaves 0.5 ns for differences in insertion delay
between the domains. Hold buffers stay under 8% of the cell area and SLVT
cells at most 35% of the cells, both counted on each level's final netlist.

What measures each target
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured by
   * - periods, uncertainty, port budgets, setup and hold in all modes at SS
       and FF
     - sign-off timing at both levels, and the project's flat timing script
       across the hierarchy
   * - layers
     - sign-off routing
   * - IR at the functional workload
     - sign-off IR at both levels, with the bump sources
   * - IR at the shift workload, Vt mix, hold-buffer area, utilization,
       outline, channels, pin edges, phase separation
     - the project's scripts, run with the full sign-off build
   * - throughput of 3 at half occupancy
     - the testbench's workload run (``FIGURE sustained_rate``)
   * - latency of 10 cycles
     - an assertion in the testbench
   * - scan shift through all chains, MBIST and TAP on the final netlists
     - the project's scan script and the testbench's gate-level runs
