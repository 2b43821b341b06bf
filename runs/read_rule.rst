Read rule of the table banks
============================

A probe reads banks 0 to 4 of its line, and banks 5 to 7 as well while the
line's deep-line flag is set (Probe pipeline, Read rule). The bench of
f214a37 could not see which banks a probe reads, so four mutants of the
flags survived it. We added a check that watches every register-file bank
of the four slices and judges each probe's read against the line's history
since its last sweep or clear. It only observes, and it runs in each of
the twelve runs of an extra bench of the partition (Where it runs).

How the check works
-------------------

A module is bound into every ``fakeregfile_128x64`` and reports each read
(a rising ``rclk`` with ``ren_in`` high) and each write to a package, with
the slice and bank taken from the instance path as the placement watch
does. A second bound module in the bench closes each cycle on the falling
edge of ``clk``, once every bank of every slice has had its edge.

From the writes the package keeps each line as shallow, deep or unknown.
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

Sign-off's design check does not let the design's own bench reach inside
the design, and a ``bind`` counts as such (bench/inside). With the file in
the bench's file list the design check failed::

  fail bench/inside: 2 places where the bench reaches inside the design: tb/hacc_read_rule.sv:264 bind fakeregfile_128x64, tb/hacc_read_rule.sv:274 bind hacc_tb

The design's bench is therefore left as it was, and the partition's
sign-off configuration runs the check as an extra bench, the twelve runs
of the design's bench with ``tb/hacc_read_rule.sv`` added. An extra bench
counts for coverage and mutants, but not at a release, and sign-off's
gatesim does not run it. The top's configuration has no extra bench.

Mutants
-------

Sign-off's mutant check of the partition
(``signoff run signoff/hacc_slice.toml --only lock,design,bench,coverage,mutants -j 4``)
drew the same mutants as the run of 5101bd7. Lock, design, bench, coverage
and mutants passed. All benches together caught 30 of 30 mutants over all
modules (one more proved equivalent) and 18 of 20 in control logic. The
design's own bench alone catches 26 of 30 and 18 of 20 as before, and that
is what counts at a release.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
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
     - test=test_mode. Every probe reads banks 5 to 7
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

Mutants 90 and 99 (MBIST) hang test=crossing_resets and count as caught,
and mutant 21 (drain) was proved equivalent, all as before. No other
mutant survived.

The extra bench roughly doubles what the mutant and coverage checks
simulate: the mutant check took 1,484 s against 850 s for 5101bd7 with
f214a37's bench, and coverage 1,369 s against 735 s, both with ``-j 4`` on
a loaded machine. The check itself adds little to a run. Run back to back on
a quiet machine, the twelve runs took 4.26 to 5.21 s together with it
(median 4.40 s over five passes) and 4.03 to 4.29 s without it (median
4.26 s).

Failing inputs
--------------

Two scratch copies of the RTL outside the repository had the file in the
bench's list and were run with ``--only design,bench``. In the first every
probe reads all eight banks (``read_banks[bank] = 1'b1`` in the probe arm
of ``hacc_table``), and all twelve runs failed, for example::

  %Error: hacc_read_rule.sv:104: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 0 line 44 bank 5 at 558.125 ns: probe reads banks 5 6 7, but the line has held nothing in slots 5 to 7 since its last sweep or clear
  %Error: hacc_read_rule.sv:104: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 0 line 123 bank 5 at 208.125 ns: probe reads banks 5 6 7, but the line has held nothing in slots 5 to 7 since its last sweep or clear

In the second no probe sets a flag (``deep_write = 1'b0`` in the probe
arm). The six runs that fill slot 5 of a line failed (hazards, spill,
queries, workload and both random runs), for example::

  %Error: hacc_read_rule.sv:107: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 1 line 20 bank 5 at 379.375 ns: probe leaves banks 5 6 7 unread, which the line needs
  %Error: hacc_read_rule.sv:107: Assertion failed in hacc_read_rule_pkg.judge_probe: read rule: slice 3 line 74 bank 5 at 464.375 ns: probe leaves banks 5 6 7 unread, which the line needs

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Output folder
     - Result
   * - partition, lock, design and bench, file in the bench's list
     - /var/cache/hacc_work/rr_so_slice_bench
     - bench 15 of 15, design fails on bench/inside
   * - partition, lock, design, bench, coverage and mutants, extra bench
     - /var/cache/hacc_work/rr_so_slice
     - all five pass, 30 of 30 and 18 of 20
   * - top, lock, design and bench
     - /var/cache/hacc_work/rr_so_top
     - lock, design and bench pass, 17 of 17 items, bench_cycles 8583 and
       bench_sustained_rate 3.269 as before
   * - every probe reads all banks
     - /var/cache/hacc_work/rr_bad1_so
     - 0 of 12 runs pass
   * - flags never set
     - /var/cache/hacc_work/rr_bad2_so
     - 6 of 12 runs fail

The twelve runs were also repeated in a scratch build of the same sources
from all-ones and from random starts (``+verilator+rand+reset+1`` and
``+2``), with the same counts and no error.

What was not checked
--------------------

Sign-off's gatesim was not run with the check, since it runs only the
design's bench. By hand, the extra bench was built the way gatesim builds
its benches on two netlists, to see that it elaborates and finds its
banks. On release 1.2's partition netlist (the flattened ``synth.v``, whose
banks are named ``\u_u_table.g_bank[k].u_bank.u_macro``) it found all 32
banks, judged the same 237 probe reads in test=basic as on the RTL and
reported each one, because that netlist predates the flags and reads all
eight banks on every probe. On the routed top of the release sign-off of
3200c09, with this branch's RTL slices inside it, it passed all twelve
runs from all ones, with the same counts as on the RTL, and from a random
start. It was not run on a netlist of the partition with the flags.

The check cannot tell a whole-line read of a probe from the sweep's when a
reset falls between the read and the probe's write, and it does not judge
the flags in test mode, where the banks are idle. MBIST's writes of zeros
make a line shallow in the check, while the flag keeps its value. The clear
that follows every MBIST run resets both before any probe.
