# Sparse hash score accumulator

This block accumulates per-document scores for one query of a search-serving
accelerator. Postings (document ID, score increment, term tag) arrive four
a beat on a 256-bit valid/ready stream. Each ID is hashed to one of four
table slices, where a probe adds the increment to the ID's entry or inserts
it into the first empty slot of its line. At the end of the query the tables
and the spill buffer are drained, filtered against a minimum score and sent
out as candidates. The block is built in ASAP7 at 800 MHz as a top level,
`hacc_top`, with four identical hardened partitions, `hacc_slice`, each
holding one slice in eight 128x64 register files. The top holds the hash,
the crossbar with its slice queues, the spill buffer in two 256x64 RAMs, the
drain merge, the 544-bit through-bus and the test controllers (TAP, MBIST,
five staggered shift phases).

![Placed top level](runs/hacc_top_placed.png)

Release 1.2, commit f3b444a. A clean checkout of 2be9cf8 (the same
inputs, with newer documents and pictures) ran `make signoff
SIGNOFF_FLAGS=--release`: `make signoff: PASS`, with SIGNOFF PASS on both
levels and every project check passing (runs/release.rst). The partition's
layout is that of release 1.1, unchanged; the top's record was taken by a
run of its own (runs/signoff.csv).
Release 1.2 changes the top alone: its north strip is parted at the drain
merge, the shift phase generator stands at the middle of the south strip,
and a repair stage on the routed database mends the last hold and slew
misses. The top's buffers and inverters fell from 23,027 to 19,854, its
hold buffers from 6.24% to 3.75% of its logic area and its own power from
21.61 to 20.36 mW, and its hold slack rose from +4.1 to +5.6 ps
(runs/power_recovery.rst). The RTL is frozen at commit 234df1f
(runs/rtl_freeze.rst). A change of the RTL that reads fewer register-file
words, the RTL of commit 5101bd7, is held back from main (see What is
open). The bench has since gained cases for full lines, late slots and the
drain time of a full table (commit f214a37); its figures below are from
sign-off's bench, coverage, mutant and gatesim checks on that commit at
both levels, with release 1.2's layouts. A clean checkout of 3200c09 (the
bench without its last case, and the flat timing's fix) ran `make signoff
SIGNOFF_FLAGS=--release`: `make signoff: PASS`, with the same layouts byte
for byte (runs/release.rst, Bench cases after release 1.2).
Excerpts of the sign-off reports are in runs/signoff_hacc_slice.txt and
runs/signoff_hacc_top.txt; releases 1.0 and 1.1 are recorded in
runs/release.rst as well.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold in func, shift and capture at SS and FF | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | partition: setup +86.1 ps, hold +16.3 ps; top: setup +33.9 ps, hold +5.6 ps (worst mode and corner, sign-off); flat across both levels, every mode at SS and FF: setup +28.3 ps, hold +5.9 ps (`make flat-timing` at commit eec6692, release 1.2's layouts) | met |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles in each slice (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 4,332 a partition and 18,336 of the top's own after synthesis; 6,001 and 34,372 logic cells routed | under the estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Die area | at most 6,500 um2 a partition and 65,000 um2 the top (goals of the specification's limits) | partition 73.872 x 85.59 um (6,323 um2); top 380.052 x 152.01 um (57,772 um2) | met |
| Outline | near 2.5:1, long side east-west | 2.50:1 | met |
| Partition utilization | 52% | 51.5% routed | met |
| Channels between partitions | at most 12 um | 11.952 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified (floorplan check, routed) | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | no signal above M5 or M7 (routed) | met |
| SLVT share | at most 35% of cells | partition 3.10%, top 0%, whole 1.27% | met |
| Hold buffers | under 8% of cell area (the project aims at 6%) | partition 4.74%, top 3.75% (6.24% in release 1.1), whole 4.14% | met, and within the aim |
| Static IR drop at the sustained workload | 0.3% partition, 2.1% top (the project aims 5% below each) | partition 0.09% VDD, 0.11% VSS; top 1.46% VDD, 1.23% VSS | met |
| Static IR at 1.25 times the heavier workload, both levels | 3% a rail | the sustained workload is heavier (126.8 mW against the shift workload's 61.2 mW): (1.46% + 0.11%) x 1.25 = 1.96% by sign-off's figures | met |
| Static IR at the shift workload (sign-off's power and IR checks) | as above | partition 13.64 mW, 0.04% a rail; top 61.2 mW, 0.75% VDD and 0.63% VSS | met |
| Shift phases apart at the flops | at least 1.5 ns (the project aims at 1.6 ns) | 1.673 ns at SS (phase 4 to 0), 1.848 ns at FF | met |
| Scan chains | 8 a domain, 40 at the pins | 8 x 77-78 a partition, 8 x 698-699 in the top's domain; all 40 flushed on the final netlists | met |
| MBIST and TAP on the final netlist | every macro, IEEE 1149.1 | a stuck bit in each of the 34 macros reported through the TAP, IDCODE and BYPASS pass; one capture cycle of every flop matches the RTL | met |
| Power at the sustained workload | (not a limit; the power recovery job aimed at 10% less of what is not a macro's fixed figure) | 126.8 mW, 26.2 mW a partition; 77.2 mW less the fixed figures (78.5 in release 1.1) | the job's target of 70.6 mW missed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (bench of f214a37) | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 (bench of f214a37) | met |

### Power by part

The 126.8 mW of the sustained workload (sign-off's power check on run
test=workload, func at TT, release 1.2's release run) splits as below.
Sign-off takes the macros' own power from their Liberty views and adds the
specification's fixed figure to each instance, 1.5 mW a register file and
0.8 mW a spill RAM. Each partition counts at the top with the 26.22 mW of
its own run.

| Part | Each partition | Four partitions | Top's own | Block |
|---|---|---|---|---|
| Standard cells and wires | 1.29 mW | 5.14 mW | 15.80 mW | 20.94 mW |
| Macros by their Liberty views | 12.93 mW (8 register files) | 51.73 mW | 4.56 mW (2 spill RAMs) | 56.29 mW |
| Fixed figures of the specification | 12.00 mW (8 x 1.5) | 48.00 mW | 1.60 mW (2 x 0.8) | 49.60 mW |
| All | 26.22 mW | 104.87 mW | 21.96 mW | 126.83 mW |

The power recovery job's figure of 77.2 mW is the block less the fixed
figures (20.94 + 56.29 mW). The standard cells' share splits at the top
into 1.86 mW of clock tree and gates, 3.28 mW of registers and 10.66 mW of
other logic and wires, and in a partition into 0.26, 0.33 and 0.70 mW. Of
the register files' 12.93 mW, 11.74 mW is internal power at their clock
pins and 1.03 mW leakage.

## What is open

- Power at the sustained workload is 126.8 mW; less the macros' fixed
  figures 77.2 mW, against the power recovery job's target of 70.6 mW (10%
  under release 1.1's 78.5 mW), which is missed. Of that, 56.3 mW is the
  macros' own Liberty power, nearly all at the register files' read
  clocks. The RTL of commit 5101bd7 reads banks 5 to 7 only for a line
  that has held an entry there (16% fewer bank reads, 24.35 mW a partition
  against 26.22; about 69.8 mW for the block with release 1.2's top, an
  estimate). Its partition had passed every sign-off check but the
  mutants (24 of 30 caught against 85%). With the bench of f214a37 its
  mutants check passes (26 of 30, 18 of 20): of the five flag mutants that
  had survived one is caught, and the other four change only which banks
  a probe reads, which no case that passes on main can assert (runs/bench.rst,
  The deep-line change with this bench). Bringing it onto release 1.2's
  top is the next step. Sizing and threshold by
  slack on the routed levels (`make recover-power`, a trial at the setup
  floor of +20 ps) would save 0.04% of the partition's power and nothing
  at the top, so no such stage was added; the standard cells leak 0.01 mW
  at TT.
- The top's buffers and inverters are 19,854, against the job's target of
  15,500. The setup and electrical repair of the crossbar's slot words, the
  through-bus's first hop and the partitions' streams to the merge (9,694
  buffers) is the largest cause; the trials on it are in
  runs/power_recovery.rst.
- The project's flat timing read hold in func at FF at +0.3 ps on
  post_data inputs into the ingress's slot registers, where sign-off read
  +5.6 ps. The flat session had counted the port budgets from the register
  nearest the mean clock arrival of all registers, the partitions' among
  them, which the tree clocks earlier, and so launched every input 6.5 ps
  early. It now takes the mean of the top's own registers, as sign-off and
  the hand-off constraints do, and reads +5.9 ps on that path. On output
  ports with a reference register sign-off's view of the top is the kinder
  one, by about 21 ps at FF: it takes that register's late arrival for
  setup and its early one for hold, where the flat session takes the
  opposite edges less the common part of the tree. The hand-off
  constraints follow sign-off, so integration times the kinder figure
  (record "Hold on post_data at FF in two timers", runs/timer_hold_post_data.rst).
- The hand-off check compares port slacks within 0.003 ps of rounding and
  two steps of the timer's single-precision times at twice the longest
  period (0.0101 ps at the top, 0.0034 to 0.0066 ps at the partition); the
  test modes' outputs of phase 3 differ by up to 0.004 ps at FF, which is
  the timer's float step at 16 ns (runs/phase_clocks.rst).
- One mutant at the top (the spill arbiter's pointer) and four at the
  partition (the first slot of a drain beat, the probe's priority between
  matching slots, two in the sweep request) survive the bench of f214a37.
  None changes anything that the specification fixes; runs/bench.rst gives
  each reason.
- The bench bounds the drain of a full table at 4,740 cycles against the
  4,610 it takes, so any change of the drain's timing over about 130
  cycles will trip it. The drain runs at one entry a cycle, half of what
  the candidate port could carry.
- The register files and spill RAMs have typical Liberty views only, so
  paths through them, power and IR drop rest on those views with a 10%
  derate and the specification's 1.5 mW and 0.8 mW a macro: estimates. The
  bump pad is taken as 16 um wide until a package drawing gives it.
- At the top, sign-off's power check charges each partition with the power
  of the partition's own sign-off run, which is of the sustained workload.
  For the shift workload the partition's shift power (13.64 mW, from the
  partition's own shift run) is written into the top's shift configuration,
  and `make shift-signoff` holds that figure to the partition's run within
  1%.
- The project's IR script reads its drop with the router's own analysis,
  which spreads a partition's current along its supply straps, and reads
  about half of sign-off's drop at the partitions; it reports its figures
  beside sign-off's and never stands in for sign-off's check.
- The equivalence checks compare with scan_en, test_mode and scan_in at 0.
- The tree builder copies each domain's clock mux near its loads, and the
  registers behind the top's mux come about 50 ps after those behind its
  copy, for clk as for phase 0; both timers credit the common part of that
  clock path, and sign-off times it.
- Both resets must be asserted at power-up, and rst_n must follow the fall
  of test_mode, since a reset in test mode leaves the tables as they were
  (doc/interface.rst, Resets).
- Simulation of the final netlists is without timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench, its hook package and the macro models |
| `tests/cases/` | benches of the netlist simulations (scan shift, reset, capture, MBIST and TAP, shift activity) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement and scan scripts of each level, and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | the specification's limits and the sign-off configurations |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run records and pictures |

## Building and checking

The tools come from the machine's image: the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off and is needed
to run it. Layouts repeat exactly only at the thread counts of the
Makefiles (4 for the partition's layout, 8 for the top's synthesis and
layout).

    make help          the targets
    make signoff       both levels from the committed files to GDS and views,
                       the sign-off command on both, and the project's checks
    make signoff-record  the record of both levels' figures, a run of its own
    make handoff       GDS, LEF, Liberty, SPEF, netlists, SDC and pin orders
    .ci/run            the checks of every landing

`make signoff` ends with a summary and the line `make signoff: PASS` only
when the sign-off command gives SIGNOFF PASS on both levels and every
project check passes: the hand-off check, flat timing in every mode at SS
and FF with the threshold mix, hold-buffer area, shift phase separation and
the routed floorplan, the timing reports, IR drop at the shift workload by
the project's script and by sign-off's own checks, and the scan shift,
four-state reset, capture, MBIST and TAP simulations of the final netlists.
`SIGNOFF_FLAGS=--release` applies the release bars, which compare every
figure with runs/signoff.csv. The record itself is written by a run of its
own, `make signoff-record` (the partition, then the top), and `make
signoff` refuses `--record` with a message that says so.

`.ci/run` is the test command. It runs the bench, coverage and the mutants
through `signoff run --only` (in the background, beside the make steps), places the partition with the placement gate
and the floorplan check, proves the placed partition equal to its RTL,
places the top, runs early sign-off on both placed levels, the scan shift,
capture, MBIST and TAP simulations of both levels and the four-state reset
simulation, and runs the project's checks on damaged inputs, which must
fail. It ends with a line `N passed, N failed`. In a fresh clone of commit
2392ea4 with an empty HOME it gave 14 passed, 0 failed in about 15
minutes on this machine, beside a sign-off run.
