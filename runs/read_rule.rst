Read rule of the table banks
============================

A probe reads banks 0 to 4 of its line, and banks 5 to 7 as well while the
line's deep-line flag is set (Probe pipeline, Read rule). The bench of
f214a37 could not see which banks a probe reads, so four mutants of the
flags survived it. We added a check that watches every register-file bank
of the four slices and judges each probe's read against the line's history
since its last sweep or clear. It only observes. With release 1.3.1's
bench it is part of the design's bench at both levels, so it runs in each
of the twelve runs of sign-off's bench, coverage, mutant and gatesim checks
and counts at a release (Where it runs).

How the check works
-------------------

The register-file model (``tb/models/fakeregfile_128x64.sv``) finds its
slice and bank in its instance path, as the placement watch does, and adds
them to the bench's hook package (``tb/hacc_bench_pkg.sv``) once at start.
While the check has switched the notes on, the model also notes each read
(a rising ``rclk`` with ``ren_in`` high) with its line and time, and each
write with its line and bit 63 of the word, in a queue of the package. The
check's cycle module, ``u_read_rule`` in ``hacc_tb``, switches the notes on
at start. On each falling edge of ``clk``, once every bank of every slice
has had its edge, it takes the banks added and the notes queued since the
last edge and closes the cycle. Benches that do not instantiate the check
(the netlist simulations of scan, capture, reset, MBIST and the TAP)
leave the notes off, so their models keep none.

From the writes the check keeps each line as shallow, deep or unknown.
A write of all eight banks with empty words (sweep or clear) makes a line
shallow, a valid write into bank 5, 6 or 7 by a probe makes it deep, and
reset or test mode makes every line unknown until the clear has written it.
A read at an edge is judged against the line as the writes before that edge
left it, since the flag read in the cycle of its own update is stale.

.. list-table::
   :header-rows: 1

   * - Banks read in one cycle
     - Judged as
     - Error when
   * - 0 to 4
     - probe
     - the line is deep or unknown
   * - all eight
     - probe, or sweep, clear or MBIST, decided at the next write
     - a probe, and the line shallow or unknown
   * - any other set, or banks at different lines
     - neither
     - always

The sweep, the clear and MBIST read all eight banks, as does a probe of a
deep line. A probe writes one bank, the sweep writes back every line it
has read and the clear writes every line, both in all eight banks, and
MBIST writes all eight banks at once. None of them runs while a probe is in
flight, and a probe of a line with a free slot always writes. The check
therefore holds a whole-line read until the slice's next write, and takes
it as a probe's when that write is not a whole-line write. Reads still
held at reset or at the end of a run are counted as undecided and not
judged.

At the end of a run the check prints one line, for example (test=workload)::

  read rule: 17486 probe reads judged (6671 of lines with slots 5 to 7 in use), 7746 sweep, clear and MBIST reads, 0 whole-line reads left undecided, 32 banks

and fails with ``$error`` when it found other than 32 banks or judged no
probe read in a run that wrote entries. Every run judges probe reads. Only
test=resets leaves reads undecided (713, held when ``rst_n`` fell).

Where it runs
-------------

``tb/hacc_read_rule.sv`` stands in the bench's file list of both levels
(``design.json`` and ``designs/hacc_slice.json``), and ``hacc_tb``
instantiates its cycle module. The shift-window probe of the power
configurations, the one other simulation that compiles ``hacc_tb``, has it
in its file list too. The netlist simulations of scan, capture, reset,
MBIST and the TAP have their own benches and do not run the check.

The first version of the check was bound into every
``fakeregfile_128x64`` and into ``hacc_tb``. Sign-off's design check does
not let the design's own bench reach inside the design, and a ``bind``
counts as such (bench/inside)::

  fail bench/inside: 2 places where the bench reaches inside the design: tb/hacc_read_rule.sv:264 bind fakeregfile_128x64, tb/hacc_read_rule.sv:274 bind hacc_tb

That version therefore ran at the partition alone, as an extra bench of
the same twelve runs, which counts for coverage and mutants but not at a
release and which gatesim does not run. The register-file model is the
macro's simulation model, not part of the design, so notes taken by the
model pass the design check. The extra bench is gone from
``signoff/hacc_slice.toml``.

In sign-off's gatesim the same model stands for every bank of the
netlists, and its path parsing has to cope with their instance names.
Gatesim flattens the partition's netlists, so a bank is named
``\u_u_table.g_bank[3].u_bank.u_macro`` inside ``hacc_tb.dut.u_slice0``.
The hook package drops the backslash that starts an escaped name and the
space that ends it, and reads the ``/`` of names written from a layout
database as a dot. The slice and bank are then found as ``slice<k>`` and
``g_bank[<k>]``, which every form keeps. At the top the partitions are hard macros, which gatesim simulates
from their RTL.

Mutants
-------

Sign-off's mutant and coverage checks were run at both levels on commit
34b7e30 (``signoff run signoff/hacc_slice.toml --only mutants,coverage -j 2``
and the same with ``signoff/hacc_top.toml``). The partition drew the same
mutants as release 1.3. Its design's bench now catches 30 of 30 over all
modules (one more proved equivalent) and 18 of 20 in control logic,
against 26 of 30 and 18 of 20 by the design's bench of release 1.3, so
the four flag mutants are now caught in the bench that counts at a
release. The top catches 29 of 30 (one proved equivalent, one set aside)
and 20 of 20, as in release 1.3, with the same survivor. Lines and
branches stay at 100% at both levels.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.3
     - Now
     - Run and reason
   * - 1
     - hacc_deep_lines.sv:34, line compare stuck at 0
     - survived
     - caught
     - test=hazards. The flags are never written and keep the all-ones
       start, so a probe of a shallow line reads banks 5 to 7
   * - 3
     - hacc_table.sv:54, ``read_banks[5]`` stuck at 1
     - survived
     - caught
     - test=hazards. Every probe reads banks 5 to 7
   * - 11
     - hacc_deep_lines.sv:34, line compare stuck at 1
     - survived
     - caught
     - test=workload. One insert into slot 5 sets every flag
   * - 13
     - hacc_deep_lines.sv:34, ``write_line[4]`` stuck at 1 in the compare
     - survived
     - caught
     - test=queries. Lines 0 to 15 and 32 to 47 (and so on) are never
       cleared or set, and their partners take their updates
   * - 95 (control)
     - hacc_probe.sv:242, ``any_match`` stuck at 0 in ``!any_match``
     - survived
     - survived
     - A hit is registered as an insert, which only sets a flag that is
       already set, since the hit entry was inserted after the last clear
   * - 102 (control)
     - hacc_slice_drain.sv:80, ``!sweep_begin`` inverted
     - survived
     - survived
     - Not a flag mutant. It drops a sweep request that cannot begin at
       once, which never happens because the command barrier has emptied
       the slice, and otherwise holds the request for one cycle of the
       sweep, which changes nothing

In the partition's run 13 mutants ended on a read-rule error, among them
the four above, and in the top's run three (5, 13 and 18). Mutant 21 of
the partition (drain) was proved equivalent as before. Mutant 30
(``drain_taken`` stuck at 0) is listed as hung in test=hazards, which still
counts as caught. Run again by hand, the bench's watchdog fails it after
100,000 cycles with one response missing, at about 9.2 s of CPU time,
close to the 10 s that the mutant check allows a run.

The mutant check took 874 s and coverage 707 s at the partition, and
1,097 s and 384 s at the top, each with ``-j 2`` on a machine shared with
other runs. The partition's extra bench had taken 1,484 s and 1,369 s
with ``-j 4``, as it doubled what both checks simulate.

Run time
--------

The check adds little to a run. In sign-off's bench check the twelve runs
took 7.96 s together at the partition and 7.47 s at the top with the
check, and 7.58 s at the partition without it (commit b8acf10), all three
on a machine loaded with other runs. Run back to back, alternating the
two builds of the partition's bench, five passes took 7.78 to 8.84 s with
the check (median 8.27 s) and 7.02 to 7.73 s without it (median 7.60 s).
Sign-off allows 40 s.

Failing inputs
--------------

Two scratch copies of commit 7c163b2 outside the repository were run with
``signoff run signoff/hacc_slice.toml --only design,bench``. In the first
every probe reads all eight banks (``read_banks[bank] = 1'b1`` in the
probe arm of ``hacc_table``). Design passed, and all twelve runs failed on
the check, for example::

  fail run/test=basic: %Error: hacc_read_rule.sv:98: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 0 line 44 bank 5 at 558.125 ns: probe reads banks 5 6 7, but the line has held nothing in slots 5 to 7 since its last sweep or clear
  fail run/test=workload: %Error: hacc_read_rule.sv:98: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 0 line 123 bank 5 at 208.125 ns: probe reads banks 5 6 7, but the line has held nothing in slots 5 to 7 since its last sweep or clear

In the second no probe sets a flag (``deep_write = 1'b0`` in the probe
arm). The six runs that fill slot 5 of a line failed on the check
(hazards, spill, queries, workload and both random runs), for example::

  fail run/test=hazards: %Error: hacc_read_rule.sv:101: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 1 line 20 bank 5 at 379.375 ns: probe leaves banks 5 6 7 unread, which the line needs
  fail run/test=workload: %Error: hacc_read_rule.sv:101: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 3 line 74 bank 5 at 464.375 ns: probe leaves banks 5 6 7 unread, which the line needs

The other six runs (basic, resets, crossing_resets, mbist, tap and
test_mode) never fill slot 5, 6 or 7 of a line, so a flag that is never
set reads the same as a flag that is not needed. The extra bench had
failed the same runs with the same messages on the same two inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Output folder
     - Result
   * - partition, bench, commit b8acf10 (before the change)
     - /var/cache/hacc_work/wt_bench_build/so_base
     - bench 15 of 15, 7.58 s for the twelve runs
   * - partition, design and bench
     - /var/cache/hacc_work/wt_bench_build/so_db1
     - design 14 of 14, bench 15 of 15, bench_cycles 8583 and
       bench_sustained_rate 3.269, 32 banks in every run
   * - top, design and bench
     - /var/cache/hacc_work/wt_bench_build/so_top_db
     - design 14 of 14, bench 17 of 17, bench_cycles 8583 and
       bench_sustained_rate 3.269
   * - partition, mutants and coverage
     - /var/cache/hacc_work/wt_bench_build/so_slice_mut
     - 30 of 30 and 18 of 20, 100% of 284 lines and 81 branches
   * - top, mutants and coverage
     - /var/cache/hacc_work/wt_bench_build/so_top_mut
     - 29 of 30 and 20 of 20, 100% of 871 lines and 344 branches
   * - partition, gatesim
     - /var/cache/hacc_work/wt_bench_build/so_slice_gates
     - 24 of 24, 32 banks in all 96 runs
   * - top, gatesim
     - /var/cache/hacc_work/wt_bench_build/so_top_gates
     - 24 of 24, 32 banks in all 96 runs
   * - every probe reads all banks
     - /var/cache/hacc_work/wt_bench_build/so_bad_all
     - 0 of 12 runs pass
   * - flags never set
     - /var/cache/hacc_work/wt_bench_build/so_bad_noflag
     - 6 of 12 runs fail

Each run's log, less the check's closing line and the line number of
``$finish``, is the same as before the change, and each run keeps its
cycle count. The shift-window probe (``make shift-window``) passed on both
power configurations with the check compiled in, and its negative case
still fails.

Gate level
----------

Sign-off's gatesim was run at both levels with the check on netlists of the
release 1.3 RTL copied from the main build (working layouts, not a
release): the partition's synthesized and final netlists, and the top's
synthesized netlist and final DEF. Every run passed from all ones and from
three random starts, and every one found all 32 banks. At the partition the
banks are flattened netlist instances inside each slice, named as in Where
it runs, and at the top the partitions are simulated from their RTL. Most
runs judged exactly the counts of the RTL runs. The rest differ by a few
reads where the traffic differs: the workload's second and third random
starts at both levels (6,642 and 6,639 reads of deep lines against 6,671),
the top netlists' random runs (5,916 probe reads for seed 2 against 5,900),
and one random start of test_mode on the partition's final netlist, which
left one whole-line read undecided. The check names no cell. A netlist with
other instance names only has to keep ``slice<k>`` and ``g_bank[<k>]`` in
each bank's path, and where it does not the check fails with "no slice and
bank number".

What was not checked
--------------------

The check cannot tell a whole-line read of a probe from the sweep's when a
reset falls between the read and the probe's write, and it does not judge
the flags in test mode, where the banks are idle. MBIST's writes of zeros
make a line shallow in the check, while the flag keeps its value. The clear
that follows every MBIST run resets both before any probe. It reads the
bench's own ``rst_n`` and ``test_mode`` to know when to judge. The netlist
simulations of scan, capture, reset, MBIST and the TAP do not run it.
