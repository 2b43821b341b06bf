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

Release 1.3.2, commit 36c194a. A clean checkout of that commit ran `make
signoff SIGNOFF_FLAGS=--release`: `make signoff: PASS` in 241 min, with
SIGNOFF PASS on both levels (record 17 of 17 and 18 of 18) and every project
check passing (runs/release.rst, Release 1.3.2). It mends two faults of the test controllers that show when `rst_n`
alone is asserted while the TAP goes on working, and lays the top out again
from its RTL with the committed flow:

- An MBIST start bit that is high when `rst_n` ends, whether set before or
  during the reset, is refused, and MBIST_STATUS shows the refusal (8'h81)
  until the start bit is cleared, from the `tck` edge that the Interface
  document gives (section Resets). Before, such a start was neither run
  nor refused, and the status read 8'h00 for as long as the host polled.
- The TAP takes fail and refused into its own registers on the first
  synchronized sample of done and shows done only after two more samples,
  and the sequencer raises done again only once the TAP has seen it low.
  A status read as `rst_n` falls returns the result or 8'h00. Before, it
  could show done with fail and refused already cleared (8'h01, a pass for
  a refused or failing start).

The partition's RTL, constraints and flow are those of release 1.3.1, so
its layout is rebuilt from the same files. The top's figures moved with its
new layout (the release run, whose figures equal those of the working
build from which the record was taken):

| Figure | Release 1.3.1 | Release 1.3.2 |
|---|---|---|
| top setup and hold, sign-off (func SS, func FF) | +66.7 ps, +5.5 ps | +45.9 ps, +5.9 ps |
| flat func setup (SS) and hold (FF) | +65.8 ps, +6.1 ps | +38.7 ps, +6.4 ps |
| flat shift and capture setup and hold | +143.2 ps, +6.1 ps | +158.9 ps, +6.4 ps |
| closest shift phases at the flops, SS and FF | 1,667.8 ps (phase 0 to 1), 1,839.3 ps | 1,623.9 ps (phase 1 to 2), 1,827.7 ps |
| worst input on a net built on purpose, SS | 231.4 ps | 219.6 ps |
| top cells after synthesis, logic cells routed | 18,634, 30,272 | 18,907, 30,492 |
| top buffers and inverters | 15,132 | 15,195 |
| hold buffers, top and whole | 3.37%, 3.95% | 3.75%, 4.17% |
| block power at the sustained workload, less the fixed figures | 117.71 mW, 68.1 mW | 117.64 mW, 68.0 mW |
| top mutants | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

Release 1.3.1 (commit 66d3b11) barred the tree builder from copying the
top's clock mux, which had moved the shift phases and hold from one
placement to the next, held every input on a net built on purpose to 288
ps at SS (`make kept-slew`), and brought the read-rule check into the
design's bench. Release 1.3 read fewer register-file words (the read rule
in the specification, Probe pipeline) and rebuilt the top's long wires with
repeaters, launch inverters and a `scan_en` tree kept out of the repair,
which took the top's buffers and inverters from 19,854 to 15,010 and the
block's power less the macros' fixed figures from 77.2 to 68.3 mW
(runs/power_round2.rst). Excerpts of the sign-off reports are in
runs/signoff_hacc_slice.txt and runs/signoff_hacc_top.txt, and every
release is recorded in runs/release.rst. The figures in this file are those
of 36c194a's release run unless a row names another run.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold in func, shift and capture at SS and FF | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | partition: setup +98.0 ps, hold +15.8 ps; top: setup +45.9 ps, hold +5.9 ps (worst mode and corner, sign-off); flat across both levels: func setup +38.7 ps (SS), hold +6.4 ps (FF), shift and capture setup +158.9 ps, hold +6.4 ps (`make flat-timing` in the release run) | met |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles in each slice (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 4,891 a partition and 18,907 of the top's own after synthesis; 6,657 and 30,492 logic cells routed | under the estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Die area | at most 6,500 um2 a partition and 65,000 um2 the top (goals of the specification's limits) | partition 73.872 x 85.59 um (6,323 um2); top 380.052 x 152.01 um (57,772 um2) | met |
| Outline | near 2.5:1, long side east-west | 2.50:1 | met |
| Partition utilization | 52%, within 2 points | 52.8% placed, 53.3% routed (sign-off) | met |
| Channels between partitions | at most 12 um | 11.952 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified (floorplan check, routed) | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | no signal above M5 or M7 (routed) | met |
| SLVT share | at most 35% of cells | partition 11.21%, top 0%, whole 5.22% | met |
| Hold buffers | under 8% of cell area (the project aims at 6%) | partition 4.74%, top 3.75% (3.37% in release 1.3.1), whole 4.17% | met, and within the aim |
| Transition on nets built on purpose | at most 288 ps at SS, 90% of the library's 320 ps (the project's floor) | worst 219.6 ps over 12,845 inputs on 5,126 dont-touch nets (`make kept-slew`, release run) | met |
| Static IR drop at the sustained workload | 0.3% partition, 2.1% top (the project aims 5% below each) | partition 0.09% VDD, 0.11% VSS; top 1.35% VDD, 1.14% VSS | met |
| Static IR at 1.25 times the heavier workload, both levels | 3% a rail | the sustained workload is heavier (117.6 mW against the shift workload's 61.7 mW): (1.35% + 0.09%) x 1.25 = 1.80% by sign-off's figures | met |
| Static IR at the shift workload (sign-off's power and IR checks) | as above | partition 13.78 mW, 0.04% a rail; top 61.7 mW, 0.76% VDD and 0.64% VSS | met |
| Shift phases apart at the flops | at least 1.5 ns (the project aims at 1.6 ns) | 1.624 ns at SS (phase 1 to 2), 1.828 ns at FF | met, and the 1.6 ns aim |
| Scan chains | 8 a domain, 40 at the pins | 8 x 94-95 a partition, 8 x 793-794 in the top's domain; all 40 flushed on the final netlists (release run) | met |
| MBIST and TAP on the final netlist | every macro, IEEE 1149.1 | a stuck bit in each of the 34 macros reported through the TAP, a start held across `rst_n` refused, IDCODE and BYPASS pass; one capture cycle of every flop matches the RTL | met |
| Power at the sustained workload | (not a limit; the second power and area round aims at 70.6 mW less the macros' fixed figures) | 117.6 mW, 24.35 mW a partition; 68.0 mW less the fixed figures (68.1 in release 1.3.1) | within the round's target |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; partition 30 of 30 and 18 of 20 | met |

### Power by part

The block draws 117.6 mW at the sustained workload in release 1.3.2
(sign-off's power check on run test=workload, func at TT; the top's own
part 20.24 mW by a partial run of the check, 20.31 mW in release 1.3.1). The 117.9 mW of release 1.3 (the partition's record run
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
  not in this release, whose end-of-query beat sends 0 there. It was built
  as an ECO on release 1.3.1's routed top, and its scripts and patches
  (`flow/eco/`, `eco/`, signoff/hacc_top_eco.toml and its generated frozen
  table, runs/eco_highest_score.rst) stay in the tree, outside `make
  signoff` and CI. They run at commit 1be82c8, the last with release
  1.3.1's RTL, bench and layout. At later commits the bench patch no longer
  applies and the frozen table describes a layout that is no longer built.
  At 1be82c8 the ECO passed every check of its configuration that finished
  except its goal on added cells (659 placed cells against 618, twice the
  patch's 309), with setup +34.6 ps and hold +5.5 ps; its DRC on the final
  layout, the shift workload's power and IR and a release run were not run.
  An earlier version of the patch, which also held the candidate register's
  load of a response while a larger score was on its way, failed
  sign-off's equivalence check on the 259 registers behind that load and
  lost candidate beats in the netlist simulations, although the project's
  own comparison over 4,096 random patterns found its logic equal to the
  synthesized netlist; the cause was not found.
- The ninth rising edge of `tck` after `rst_n`, from which MBIST_STATUS
  shows the refusal of a start held across the reset, is derived from the
  RTL (Specification, section Scan, MBIST and the TAP). The bench's cases
  require 8'h81 within one to four status reads after the reset, by case,
  and accept the earlier result or 8'h00 before it. No case captures at
  that edge.
- The TAP's status is safe against a reset only up to the synchronizer's
  own risk: a reset whose clear of done meets a `tck` edge inside the first
  flop's aperture can still let the TAP take bits that are changing. The
  bench's status reads around a reset never came back 8'h00 in the window
  where 8'h00 is allowed, so that branch of its check has not run.
- The read-rule check (tb/hacc_read_rule.sv) leaves a read of all eight
  banks that a reset cuts off before its write undecided, takes MBIST's
  zero writes as emptying a line (the clear after every MBIST run does
  empty it), and reads the bench's own rst_n and test_mode to know when to
  judge (runs/read_rule.rst). In the partition's mutant run, mutant 30 now
  hangs in test=hazards until the bench's watchdog, close to the mutant
  check's 10 s a run; it still counts as caught.
- Margins close to their floors: the top's sign-off hold is +5.9 ps
  against +5 ps, the closest shift phases are 1,623.9 ps apart at SS
  against the 1.6 ns floor, and hold beside the test phases at global route
  is +2.9 ps before the routed repair (the top's global-route log).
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
| `flow/` | floorplan, grid, placement and scan scripts of each level, the ECO on release 1.3.1's routed top (`flow/eco/`, run at commit 1be82c8), and the project's checks |
| `eco/` | the highest-score change as patches to release 1.3.1's RTL, model and bench, which the ECO applies to a copy |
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
    make eco-final     the highest-score ECO on release 1.3.1's routed top
                       (build/eco), run at commit 1be82c8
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
c56c048 (release 1.3.2's design with the bench's cases run from one call
site each) with an empty HOME it gave 14 passed, 0 failed in 17.8 minutes
on this machine, with the release run beside it. Its longest step is the
bench with coverage and mutants, whose compile follows the size of the
bench's generated source. It does not run the ECO.
