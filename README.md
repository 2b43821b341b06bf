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

Release 1.3.1, commit 66d3b11. A clean checkout of that commit ran `make
signoff SIGNOFF_FLAGS=--release`: `make signoff: PASS` in 156 min, with
SIGNOFF PASS on both levels (record 16 of 16 and 17 of 17) and every project
check passing (runs/release.rst, Release 1.3.1). It changes no RTL and takes
three weaknesses of release 1.3 out:

- The top's clock mux is no longer copied by the tree builder. How many
  copies it made changed from one placement to the next (none in release
  1.3, eleven once the strip repeaters moved), and with copies the shift
  phases or hold went wrong. With the single mux the closest shift phases
  are 1,667.8 ps apart at SS and 1,839.3 ps at FF (1,506.6 and 1,765.4 in
  release 1.3), against the 1.6 ns floor.
- Every input on a net built on purpose and kept out of the repair (strip
  repeaters, launch inverters, channel repeaters, the `scan_en` tree) is
  held to 288 ps at SS, 90% of the library's limit, by `make kept-slew`,
  which lists each such input. The first strip repeater behind a
  partition's drain or spill pin now stands within 60 um of it; the worst
  input sees 231.4 ps (323.8 ps in release 1.3; runs/kept_slew.rst).
- The read-rule check runs in the design's bench at both levels and counts
  at a release: the partition's mutants are 30 of 30 and 18 of 20 (26 of
  30 in release 1.3).

Release 1.3 read fewer register-file words and rebuilt the top's long
wires:

- The partition reads banks 5 to 7 of a line only while the line's
  deep-line flag is set (the read rule in the specification, Probe
  pipeline). Its power fell from 26.22 to 24.35 mW, at 52.8% placed
  utilization.
- Each slice queue keeps its own copy of the crossbar's source register,
  the through-bus's first stage launches through an INVx13 beside each
  flop, `scan_en` runs through a tree built on purpose, and the long wires
  along the north strip (slot words, the partitions' drain and spill
  streams, the spill banks' ports) get a repeater about every 90 um, all
  kept out of the repair. The spill MBIST engine stands with the drain.
- The top's buffers and inverters fell from 19,854 to 15,010 (15,132 in
  release 1.3.1) and the block's power less the macros' fixed figures
  from 77.2 to 68.3 mW (68.1 in release 1.3.1), both within the round's
  targets (15,500 and 70.6 mW; runs/power_round2.rst).

A read-rule check, a bench file that watches every probe's bank reads
(tb/hacc_read_rule.sv), runs in the design's bench at both levels. The
register-file model notes the reads and writes in the bench's hook
package, so the bench needs no bind (runs/read_rule.rst).

Excerpts of the sign-off reports are in runs/signoff_hacc_slice.txt and
runs/signoff_hacc_top.txt; releases 1.0 to 1.3 are recorded in
runs/release.rst as well. The figures here are those of 66d3b11's release
run. The commits after it add the highest-score change for release 1.4 as
an ECO on that layout (What is open), which no figure here includes.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold in func, shift and capture at SS and FF | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | partition: setup +98.0 ps, hold +15.8 ps; top: setup +66.7 ps, hold +5.5 ps (worst mode and corner, sign-off); flat across both levels: func setup +65.8 ps (SS), hold +6.1 ps (FF), shift and capture setup +143.2 ps, hold +6.1 ps (`make flat-timing` in the release run) | met |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles in each slice (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 4,891 a partition and 18,634 of the top's own after synthesis; 6,657 and 30,272 logic cells routed | under the estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Die area | at most 6,500 um2 a partition and 65,000 um2 the top (goals of the specification's limits) | partition 73.872 x 85.59 um (6,323 um2); top 380.052 x 152.01 um (57,772 um2) | met |
| Outline | near 2.5:1, long side east-west | 2.50:1 | met |
| Partition utilization | 52%, within 2 points | 52.8% placed, 53.3% routed (sign-off) | met |
| Channels between partitions | at most 12 um | 11.952 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified (floorplan check, routed) | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | no signal above M5 or M7 (routed) | met |
| SLVT share | at most 35% of cells | partition 11.21%, top 0%, whole 5.24% | met |
| Hold buffers | under 8% of cell area (the project aims at 6%) | partition 4.74%, top 3.37% (3.61% in release 1.3), whole 3.95% | met, and within the aim |
| Transition on nets built on purpose | at most 288 ps at SS, 90% of the library's 320 ps (the project's floor) | worst 231.4 ps over 12,861 inputs on 5,126 dont-touch nets (`make kept-slew`, release run) | met |
| Static IR drop at the sustained workload | 0.3% partition, 2.1% top (the project aims 5% below each) | partition 0.09% VDD, 0.11% VSS; top 1.35% VDD, 1.14% VSS | met |
| Static IR at 1.25 times the heavier workload, both levels | 3% a rail | the sustained workload is heavier (117.9 mW against the shift workload's 61.8 mW): (1.35% + 0.09%) x 1.25 = 1.80% by sign-off's figures | met |
| Static IR at the shift workload (sign-off's power and IR checks) | as above | partition 13.78 mW, 0.04% a rail; top 61.8 mW, 0.76% VDD and 0.64% VSS | met |
| Shift phases apart at the flops | at least 1.5 ns (the project aims at 1.6 ns) | 1.668 ns at SS (phase 0 to 1), 1.839 ns at FF | met, and the 1.6 ns aim |
| Scan chains | 8 a domain, 40 at the pins | 8 x 94-95 a partition, 8 x 793-794 in the top's domain; all 40 flushed on the final netlists (release run) | met |
| MBIST and TAP on the final netlist | every macro, IEEE 1149.1 | a stuck bit in each of the 34 macros reported through the TAP, IDCODE and BYPASS pass; one capture cycle of every flop matches the RTL | met |
| Power at the sustained workload | (not a limit; the second power and area round aims at 70.6 mW less the macros' fixed figures) | 117.7 mW, 24.35 mW a partition; 68.1 mW less the fixed figures (68.3 in release 1.3) | within the round's target |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; partition 30 of 30 and 18 of 20 with the read-rule check in the design's bench (26 of 30 at release 1.3) | met |

### Power by part

The block draws 117.7 mW at the sustained workload in release 1.3.1
(sign-off's power check on run test=workload, func at TT; the top's own
part 20.31 mW). The 117.9 mW of release 1.3 (the partition's record run
and the top's power run of commit e381e96's record) splits as below. Sign-off takes the macros' own power from their Liberty views and
adds the specification's fixed figure to each instance, 1.5 mW a register
file and 0.8 mW a spill RAM. Each partition counts at the top with the
24.35 mW of its own run.

| Part | Each partition | Four partitions | Top's own | Block | Release 1.2 |
|---|---|---|---|---|---|
| Standard cells and wires | 1.39 mW | 5.56 mW | 14.32 mW | 19.88 mW | 20.94 mW |
| Macros by their Liberty views | 10.96 mW (8 register files) | 43.85 mW | 4.56 mW (2 spill RAMs) | 48.41 mW | 56.29 mW |
| Fixed figures of the specification | 12.00 mW (8 x 1.5) | 48.00 mW | 1.60 mW (2 x 0.8) | 49.60 mW | 49.60 mW |
| All | 24.35 mW | 97.40 mW | 20.48 mW | 117.88 mW | 126.83 mW |

The round's figure is the block less the fixed figures, 68.3 mW (19.88 +
48.41) against 77.2 mW in release 1.2 and the target of 70.6 mW. The read
rule takes the register files from 12.93 to 10.96 mW a partition. The
standard cells' share splits at the top into 2.00 mW of clock tree and
gates, 3.72 mW of registers and 8.60 mW of other logic and wires, and in a
partition into 0.30, 0.34 and 0.75 mW.

## What is open

- The highest-score change (the end-of-query beat's slot 1 bits 94:64) is
  built as an ECO on release 1.3.1's routed top (`make eco-final`,
  signoff/hacc_top_eco.toml, runs/eco_highest_score.rst), and release 1.4
  has had no release run. On release 1.3.1's layout the ECO (commit
  87a6604) passes every check of its sign-off configuration that has
  finished, among them frozen, equivalence, RTL, electrical, slack (setup
  +34.6 ps, hold +5.5 ps), clocks, power, IR, bench, coverage, netlist
  simulation and mutants (29 of 30, 20 of 20 with the patched bench), and
  the project's own
  checks on its layout (flat timing, shift phases 1,666.7 ps apart at SS,
  nets built on purpose at most 255.0 ps, hold buffers, floorplan,
  hand-off views) and the scan shift, reset, capture, MBIST and TAP
  simulations of its netlist. Its goal on added cells is missed: 659 placed cells
  against 618, twice the patch's 309, since the repair adds 324 buffers
  and hold cells. Its DRC on the final layout (it passed on an earlier ECO
  layout), the shift workload's power and IR and release 1.4's `make
  signoff` are still to run. An
  earlier version of the patch, which also held the candidate register's
  load of a response while a larger score was on its way, failed
  sign-off's equivalence check on the 259 registers behind that load and
  lost candidate beats in the netlist simulations, although the project's
  own comparison over 4,096 random patterns found its logic equal to the
  synthesized netlist; the cause was not found.
- The read-rule check (tb/hacc_read_rule.sv) leaves a read of all eight
  banks that a reset cuts off before its write undecided, takes MBIST's
  zero writes as emptying a line (the clear after every MBIST run does
  empty it), and reads the bench's own rst_n and test_mode to know when to
  judge (runs/read_rule.rst). In the partition's mutant run, mutant 30 now
  hangs in test=hazards until the bench's watchdog, close to the mutant
  check's 10 s a run; it still counts as caught.
- Margins close to their floors: the top's sign-off hold is +5.5 ps
  against +5 ps, and the test phases' hold at global route is +2.0 ps
  before the routed repair.
- The tree builder is barred from copying the top's clock mux, since the
  number of copies changed from one placement to the next. The phase feed
  of the copies (flow/hacc_top/after_cts.tcl) stays for a layout that has
  them and has not run since.
- The flow's repair_design after global routing is skipped for the top,
  because it also buffers nets over the partitions against switching
  neighbours, which no limit asks for (24,183 buffers in one trial). Setup
  is repaired in the hook instead; in the release layout that repair was
  taken back, since it cost hold.
- One mutant at the top (the spill arbiter's pointer) and at the partition
  two control mutants (a hit counted as an insert, and the sweep request
  lapse) survive; runs/bench.rst gives each reason.
- On output ports with a reference register sign-off's view of the top is
  the kinder timer, by about 21 ps at FF: it takes that register's late
  arrival for setup and its early one for hold, where the flat session
  takes the opposite edges less the common part of the tree. The hand-off
  constraints follow sign-off, so integration times the kinder figure
  (runs/timer_hold_post_data.rst).
- The hand-off check compares port slacks within 0.003 ps of rounding and
  two steps of the timer's single-precision times at twice the longest
  period (0.0101 ps at the top, 0.0034 to 0.0066 ps at the partition)
  (runs/phase_clocks.rst).
- The bench bounds the drain of a full table at 4,740 cycles against the
  4,610 it takes, so any change of the drain's timing over about 130
  cycles will trip it. The drain runs at one entry a cycle, half of what
  the candidate port could carry.
- The register files and spill RAMs have typical Liberty views only, so
  paths through them, power and IR drop rest on those views with a 10%
  derate and the specification's 1.5 mW and 0.8 mW a macro: estimates. The
  power target is met by 2.3 mW on those estimates. The bump pad is taken
  as 16 um wide until a package drawing gives it.
- At the top, sign-off's power check charges each partition with the power
  of the partition's own sign-off run, which is of the sustained workload.
  For the shift workload the partition's shift power (13.78 mW, from the
  partition's own shift run) is written into the top's shift configuration,
  and `make shift-signoff` holds that figure to the partition's run within
  1%.
- The project's IR script reads its drop with the router's own analysis,
  which spreads a partition's current along its supply straps, and reads
  about half of sign-off's drop at the partitions; it reports its figures
  beside sign-off's and never stands in for sign-off's check.
- The equivalence checks compare with scan_en, test_mode and scan_in at 0.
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
| `flow/` | floorplan, grid, placement and scan scripts of each level, the ECO on the routed top (`flow/eco/`), and the project's checks |
| `eco/` | the highest-score change as patches to the release's RTL, model and bench, which the ECO applies to a copy |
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
    make kept-slew     every input on the top's nets built on purpose, at SS
    make eco-final     the highest-score ECO on the routed top (build/eco)
    make eco-final-checks, eco-sims
                       the project's checks and netlist simulations of the ECO
    .ci/run            the checks of every landing

`make signoff` ends with a summary and the line `make signoff: PASS` only
when the sign-off command gives SIGNOFF PASS on both levels and every
project check passes: the hand-off check, flat timing in every mode at SS
and FF with the threshold mix, hold-buffer area, shift phase separation and
the routed floorplan, the timing reports, IR drop at the shift workload by
the project's script and by sign-off's own checks, the transition on the
nets built on purpose, and the scan shift,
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
ec3818c (release 1.3.1 and its records) with an empty HOME it gave 14
passed, 0 failed in 18.4 minutes on this machine, with other runs beside
it. It does not run the ECO.
