Interface
=========

This page gives what is seen at the ports of ``hacc_top`` and of the
partition ``hacc_slice``, and the configuration registers, closely enough to
verify the block from. Wherever two requests can meet on one address or
resource it says what the outcome is, or that the order is free.

All fabric ports are synchronous to ``clk`` (1.25 ns). A transfer on a
valid/ready stream happens on a rising edge of ``clk`` where both are high.
Once the block offers a beat on ``cand_*``, ``cand_valid`` stays high and
``cand_data`` unchanged until the beat is taken, except through ``rst_n``.
Bit numbering is little-endian and slot 0 is the first slot of a beat.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - reset of the ``clk`` domains, active low, asserted asynchronously
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1, 1
     - north
     - postings and commands, valid/ready
   * - ``post_data``
     - in
     - 256
     - north
     - four 64-bit slots
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - 1, 1
     - north
     - candidates and responses, valid/ready
   * - ``cand_data``
     - out
     - 256
     - north
     - four 64-bit slots
   * - ``feat_in``
     - in
     - 544
     - west
     - feature-fetch through-bus in
   * - ``feat_out``
     - out
     - 544
     - east
     - ``feat_in`` delayed by exactly two ``clk`` cycles
   * - ``scan_clk``
     - in
     - 1
     - south
     - test clock, 500 MHz
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 selects the shift phases as clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - south
     - chains 0 to 7 in the top's domain, 8k+8 to 8k+15 in ``u_slice<k>``
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - south
     - IEEE 1149.1 test access port, ``trst_n`` active low

Posting slots
-------------

Each 64-bit slot of ``post_data`` (slot ``s`` at bits ``64s+63:64s``) is
decoded by its tag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Posting (tag 01 to FE)
     - Command (tag FF)
   * - 63:32
     - document ID
     - write data
   * - 31:28
     - increment 23:20
     - opcode
   * - 27:24
     - increment 19:16
     - reserved, 0
   * - 23:16
     - increment 15:8
     - register address
   * - 15:8
     - increment 7:0
     - sequence number, echoed in the response
   * - 7:0
     - term tag
     - 8'hFF

A slot with tag 8'h00 is empty and ignored. A posting with a zero increment
is discarded at the ingress. It changes no score, counts in no counter and
does not start a query. The term tag of a posting is not used beyond this
decode.

Slots of a beat are processed in slot order. A posting adds its increment to
the score of its document ID. Scores saturate at 2^31-1.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 4'h1
     - WRITE
     - write the register at the address with the write data
   * - 4'h2
     - READ
     - read the register at the address
   * - 4'h3
     - END_QUERY
     - drain the candidates of the query, then send the end-of-query beat

Any other opcode is answered with status INVALID and has no other effect.

Every command is a barrier. It takes effect only after every posting ahead of
it has been written to a table or to the spill buffer (or dropped), and after
every slice reports ``idle``. Slots behind it in the same beat or in later
beats are hashed no earlier than the cycle after it takes effect. Every
command is answered by exactly one response beat on ``cand_*``, and responses
leave in command order. A command can sit in any slot of a beat; the beat is
split there and the postings ahead of it and behind it are treated exactly
as if they had come in separate beats.

END_QUERY also holds everything behind it until its own end-of-query beat
has been accepted on ``cand_*``. The candidates of the query come first,
then the end-of-query beat. A posting or command directly behind
END_QUERY therefore belongs to the next query, whose table is empty.

With ``cand_ready`` held high, the end-of-query beat of a full table (all
4,096 entries, 1,024 candidate beats at a minimum score of 0, no spills)
is taken at most 4,740 cycles after the cycle at which END_QUERY takes
effect. Where every posting ahead of END_QUERY has already been written,
that is the cycle that accepts it, and the design takes 4,610. Postings still
in flight add the time they take to be written.

Query state
-----------

The block is between queries after a reset and after each end-of-query beat
has been accepted. A query starts with the first accepted posting that has a
nonzero increment. The hash masks and the probe limit can be written only
between queries. A write to them during a query is refused with status
REFUSED and changes nothing, because it would split or strand entries of one
ID.

Candidate and response beats
----------------------------

Each 64-bit slot of ``cand_data`` in a candidate beat is
``{id[31:0], score[30:0], partial}``, so bits 63:32 hold the ID, bits 31:1
the score and bit 0 the partial flag. No stored score is ever zero, which
leaves score 0 free to mark other slot kinds.

.. list-table::
   :header-rows: 1

   * - Score
     - partial
     - Meaning
   * - nonzero
     - 0
     - table entry of the query, score at least MIN_SCORE
   * - nonzero
     - 1
     - one spilled posting, score is its increment, not filtered
   * - 0
     - 0
     - empty slot, sent as 64'h0 (ID 0), the rest of the beat follows it
   * - 0
     - 1
     - only in slot 0: the beat is a response or the end-of-query beat

Empty slots appear only in the last candidate beat of a query, after the
filled slots. Candidates of a query appear in no defined order. An ID that
has a table entry never has spilled postings in the same query, so the
receiver adds up the partial slots of an ID to get its score (it may exceed
2^31-1, since partial slots are not saturated together).

A response beat has slot 0 as below and its payload in slots 1 to 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode of the command (4'h3 for the end-of-query beat)
   * - 59:56
     - status: 0 OK, 1 REFUSED, 2 INVALID
   * - 55:48
     - register address of the command
   * - 47:40
     - sequence number of the command
   * - 39:1
     - 0
   * - 0
     - 1

.. list-table::
   :header-rows: 1

   * - Response
     - Slot 1 (127:64)
     - Slot 2 (191:128)
     - Slot 3 (255:192)
   * - WRITE
     - 0
     - 0
     - 0
   * - READ
     - bits 127:96 read data (0 unless OK)
     - 0
     - 0
   * - END_QUERY
     - bits 127:96 filled candidate slots sent in this query (table and
       partial candidates, not the empty slots of the last beat), 94:64
       highest table score, bit 95 0
     - bits 191:160 postings accepted, 159:128 postings spilled
     - bits 255:224 postings dropped, 223:192 0
   * - other opcode
     - 0
     - 0
     - 0

The counts in the end-of-query beat cover the query that it ends, and the
counters then clear.

The highest table score is the largest score among the query's table
entries, whether or not they reached MIN_SCORE, and 0 when the table held no
entry. A host can set the next query's MIN_SCORE from it without reading
every candidate. Spilled postings do not count, because their slots carry
increments and not totals. The score clears with the counters when the
end-of-query beat is accepted, and at reset. Every other response has 0 in
bits 95:64, and releases before 1.4 send 0 there in the end-of-query beat
as well.

For example, a query whose table ends with entries of scores 40, 900 and
7 at a MIN_SCORE of 1,000 sends no table candidate, and its end-of-query
beat carries 900.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 8'h00
     - ID
     - RO
     - 32'h4841_4343
     - block identifier
   * - 8'h01 to 8'h09
     - HASH_ROW0 to HASH_ROW8
     - RW between queries
     - see below
     - row masks of the hash
   * - 8'h10
     - PROBE_LIMIT
     - RW between queries
     - 8
     - lines a posting probes before it spills, 1 to 128
   * - 8'h11
     - MIN_SCORE
     - RW
     - 1
     - table entries with a score below this are not sent (bits 30:0)
   * - 8'h20
     - STATUS
     - RO
     - 0
     - bit 0 query active; other bits 0
   * - 8'h21
     - POSTINGS
     - RO
     - 0
     - postings accepted in this query
   * - 8'h22
     - SPILLED
     - RO
     - 0
     - postings written to the spill buffer in this query, dropped ones not
       included
   * - 8'h23
     - DROPPED
     - RO
     - 0
     - postings dropped in this query, both spill banks full

A write to a read-only or unknown address, and a write of PROBE_LIMIT
outside 1 to 128 (also during a query), is answered INVALID and changes
nothing. A read of an
unknown address is answered INVALID with read data 0. A write to MIN_SCORE
ignores bit 31 of the data.

The hash output bit ``r`` is the XOR of the ID bits selected by HASH_ROWr
(``^(id & HASH_ROWr)``). Bits 1:0 select the slice and bits 8:2 the home
line. The reset masks are

.. list-table::
   :header-rows: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Reset
     - 3C6EF373
     - 8DDE6E67
     - BBCDCCF1
     - 79B99E37
     - 3733C6EF
     - E678DDE6
     - CF1BBCDC
     - E3779B99
     - 6EF3733C

Table and spill behaviour
-------------------------

A slice table has 128 lines of ``PROBE_WIDTH`` (8) slots. A posting probes
its home line first. It adds to the slot that holds its ID, or else inserts
into the lowest-numbered empty slot. If the line has neither, it probes the
next line (modulo 128), up to PROBE_LIMIT lines in all, and then spills.

A spilled posting goes to spill bank 0 from slices 0 and 1 and to bank 1
from slices 2 and 3. When its own bank is full it goes to the other bank.
When both banks (256 entries each) are full it is dropped and counted in
DROPPED alone. Spilled postings are counted in SPILLED and in the
end-of-query beat's postings spilled, and a dropped posting in neither. Entries of the spill buffer
are sent at end-of-query as partial candidates, and the buffer is then empty.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - one ID twice in one beat, or in consecutive beats
     - both increments are added to one entry; the second sees the first
   * - one line probed in consecutive cycles
     - each probe sees every earlier write to the line, whatever the stalls
   * - two IDs racing for the last empty slot of a line
     - new postings of one slice probe in the order they arrive, so the
       earlier one takes the slot. Only a re-probe or a replay of an ID can
       reach the line before or after a newer posting, and for those the
       order is free: either takes the slot and the other probes on
   * - a new posting and a re-probe of another ID on one line
     - the order is free, so which of two IDs spills can depend on timing.
       For each ID the outcome is consistent: all its postings of the query
       land in one table entry, or all of them spill
   * - two or four slices spilling in one cycle
     - every spill is taken in turn, none is lost; the order in the bank is free
   * - a command and postings in one beat
     - postings ahead of the command use the old configuration, postings
       behind it the new one
   * - a register read during traffic
     - the read sees every posting ahead of it and none behind it
   * - a posting of an ID after its entry was filtered at end-of-query
     - it belongs to the next query, whose table is empty

Latency and throughput
----------------------

Without contention a posting whose first probe hits is written to its bank
at the eighth rising edge after the edge that accepted it on ``post_*``, and
never later than the tenth. ``post_ready`` is high whenever the input
register can take a beat. A beat is accepted only when every slice queue
that it needs has room, so it is never taken in part.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles, and 20 ns in ``test_mode`` (two periods of the
       shift phases)
     - every ``clk`` domain register of the top and the slices, including
       queues, spill pointers, counters and configuration, returns to its
       reset value; postings in flight are lost; each slice then clears its
       128 lines, and ``post_ready`` stays low until all four are clear
       (at most 132 cycles after ``rst_n`` is released). A running MBIST
       stops. The TAP is untouched. An MBIST start bit that is high when
       ``rst_n`` ends, whether set before or during the reset, starts no
       run and is refused. MBIST_STATUS reads 8'h81 in every Capture-DR at
       the ninth rising edge of ``tck`` after the release or later, until
       the start bit is cleared. A capture before that edge can return the
       result shown before the reset, or 8'h00
   * - ``trst_n``
     - 1 ``tck`` cycle
     - the TAP returns to Test-Logic-Reset with IDCODE in the instruction
       register and the MBIST start bit low. A running MBIST stops, and
       the slices clear their tables before they take traffic again. The
       ``clk`` domains are otherwise untouched

Both resets must be asserted at power-up. The TAP's MBIST start bit is
unknown until ``trst_n`` (or five ``tck`` cycles with ``tms`` high) has
reset it, and an unknown start bit can reach the MBIST sequencer once
``rst_n`` is released.

While ``rst_n`` is low ``post_ready`` and ``cand_valid`` are low, so no
transfer happens on either stream. In ``test_mode`` the reset synchronizers
are bypassed and ``rst_n`` acts directly, but it never reaches the scan
phase generator.

The banks are held idle in ``test_mode``, so the clear that follows a reset
there writes nothing, and the tables keep whatever they held. After
``test_mode`` falls, ``rst_n`` must be asserted for at least 8 ``clk``
cycles before traffic, so that the slices clear their tables.

Test access port
----------------

The instruction register is 4 bits and captures 4'b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0010
     - 32 bits, 32'h1ACC_0001, selected after Test-Logic-Reset
   * - MBIST_CTRL
     - 4'b1000
     - 1 bit, start; captures the current start bit
   * - MBIST_STATUS
     - 4'b1001
     - 8 bits, read only, see below
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit, captures 0

MBIST_STATUS bit 0 is done, bit 1 is fail of any engine, bits 6:2 are fail
of engines slice 0 to 3 and spill, and bit 7 is refused. Done is
synchronized into ``tck``, and the TAP takes fail and refused together with
it, so whenever done reads 1 the other bits are those of the same result.
Once done reads 1 the status holds that result until the TAP sees done low.
A status read while ``rst_n`` is asserted therefore returns the result or
8'h00, never a mix.

Setting the start bit starts MBIST if the block is between queries and idle,
which means that

- no beat waits in the input register, and the slice queues, the slices, the
  drain and the spill buffer are empty,
- no response or candidate beat waits on ``cand_*``,
- the clear that follows a reset has ended.

Otherwise the start is refused: done and refused rise, fail stays 0, and
nothing else changes. Done of a refused start reads 1 in any Capture-DR of
MBIST_STATUS that comes 6 or more ``tck`` cycles after the Update-DR that set
the start bit (at 50 MHz), so the first status scan, whose instruction scan
alone puts Capture-DR 11 cycles after that Update-DR, already shows it.

A start bit that is high when ``rst_n`` ends is refused in the same way, but
the TAP learns of the reset only by sampling done on ``tck`` edges. With
``tck`` at 50 MHz, MBIST_STATUS reads 8'h81 in every Capture-DR at the ninth
rising edge of ``tck`` after the release of ``rst_n`` or later, whether or not
``tck`` ran during the reset. A capture before that edge can return the
result shown before the reset, or 8'h00. For example, with ``tck`` stopped
through the reset and the instruction register left at MBIST_STATUS, a status
scan that starts at once captures on the third edge and reads the earlier
result, and the next scan reads 8'h81.

A run tests every macro with a March C- algorithm, at speed
on ``clk`` in functional mode, and done rises at the sequencer at most 2,575
cycles after the start bit is set. While it runs ``post_ready`` is low. At its
end, or when start falls before the end, the slices clear their tables and
the spill buffer is left empty, and the block takes traffic again with the
start bit still high. Clearing the start bit afterwards clears only done,
fail and refused.

Partition ports
---------------

Signal pins are on the north edge of ``hacc_slice`` and test pins on its
south edge. Every input is registered inside the slice except ``clk``,
``rst_n``, ``test_mode`` and ``scan_en``. ``rst_n`` is already synchronized
to the slice's clock by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``clk`` in ``func``, the slice's shift phase in ``shift`` and ``capture``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - probe request
   * - ``req_id``, ``req_incr``, ``req_line``
     - in
     - 32, 24, 7
     - document ID, increment, home line
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1, 1
     - table entries during a sweep
   * - ``drain_data``
     - out
     - 128
     - two entries ``{valid, score[30:0], id[31:0]}``, entry 0 in bits 63:0
   * - ``drain_last``
     - out
     - 1
     - last beat of the sweep (its entries may both be invalid)
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1, 1
     - spilled posting
   * - ``spill_id``, ``spill_incr``
     - out
     - 32, 24
     - spilled posting's ID and increment
   * - ``cfg_probe_limit``
     - in
     - 8
     - probe limit, static within a query
   * - ``cfg_drain_start``
     - in
     - 1
     - high from end-of-query until the last drain beat is taken
   * - ``mbist_start``
     - in
     - 1
     - MBIST start, synchronized to ``clk``; a run starts on its rising edge
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - MBIST result; fail is valid once done is high and holds until start falls
   * - ``idle``
     - out
     - 1
     - no probe in flight, no sweep, clear or MBIST

A slice sweeps once for each rising edge of ``cfg_drain_start``. It reads
every line, sends its valid entries two to a beat, writes the line back as
empty and ends with a beat that has ``drain_last`` set. Only the last beat
of a line can hold a single entry, and an empty beat is sent only to carry
``drain_last``. ``req_ready`` and ``idle`` are low from reset, from the
start of a sweep and from the start of an MBIST run until the table is
clear again.
