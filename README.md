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

Both levels are routed to GDS and signed off. `make signoff` at commit
4a15186 rebuilt both levels from the committed files and ended with `make
signoff: PASS`: the sign-off command gives SIGNOFF PASS on the partition
and on the top, with an empty pending list, and every project check on the
final layouts passes (runs/signoff_hacc_slice.txt,
runs/signoff_hacc_top.txt). The RTL is frozen at commit 234df1f
(runs/rtl_freeze.rst).

## Targets and results

Figures come from the sign-off runs with `--record` of the layouts built
from commit a8e1e45 (runs/signoff.csv) and from the project's checks on
those layouts; `make signoff` at commit 4a15186 built the same layouts and
repeated every figure within the record check's 2%. runs/index.rst names
each run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold in func, shift and capture at SS and FF | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | partition: setup +66 ps, hold +8.9 ps; top: setup +61 ps, hold +5.5 ps (worst mode and corner, sign-off); flat across both levels: setup +52 ps, hold +6.3 ps | met |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles in each slice (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 5,811 logic cells a partition and 34,459 of the top's own, routed (4,332 and 18,113 after synthesis) | under the estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Outline | near 2.5:1, long side east-west | 521.172 x 208.44 um (0.1086 mm2), 2.50:1; partition 44.28 x 142.02 um | met |
| Partition utilization | 52% | 51.8% routed | met |
| Channels between partitions | at most 12 um | 11.98 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified (floorplan check, routed) | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | no signal above M5 or M7 (routed) | met |
| SLVT share | at most 35% of cells | partition 2.43%, top 0%, whole 0.98% | met |
| Hold buffers | under 8% of cell area | partition 3.30%, top 7.85%, whole 6.07% | met; the top's margin is thin |
| Static IR drop at the workload | 0.3% partition, 2.1% top | partition 0.13%; top 1.92% VDD, 1.97% VSS | met |
| Static IR at 1.25 times the heavier workload, both levels | 3% a rail | sustained workload is heavier (127.5 mW against 60.6 mW in shift): (1.97% + 0.13%) x 1.25 = 2.6% by sign-off's figures | met |
| Shift phases apart at the flops | at least 1.5 ns | 1.53 ns at SS (phase 0 to 1), 1.73 ns at FF | met |
| Scan chains | 8 a domain, 40 at the pins | 8 x 77-78 a partition, 8 x 698-699 in the top's domain; all 40 flushed on the final netlists | met |
| MBIST and TAP on the final netlist | every macro, IEEE 1149.1 | a stuck bit in each of the 34 macros reported through the TAP, IDCODE and BYPASS pass; one capture cycle of every flop matches the RTL (runs/test_logic.rst, layouts of 0e40cb0) | met |
| Power at the workload | (not a limit) | 127.5 mW, 26.2 mW a partition | |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 at both levels | met |

## What is open

- Five mutants at each level survive. None changes anything that the
  specification fixes (drain order and timing, the spill arbiter's
  fairness, a TAP capture one state early, bank reads in test mode, a line
  that never holds one ID twice); runs/bench.rst gives each reason.
- Hold buffers at the top come to 7.85% of its cell area against 8%, and the
  first shift phase gap at SS to 1.53 ns against 1.5 ns: both are met with
  little margin.
- The register files and spill RAMs have typical Liberty views only, so
  paths through them, power and IR drop rest on those views with a 10%
  derate and the specification's 1.5 mW and 0.8 mW a macro: estimates. The
  bump pad is taken as 16 um wide until a package drawing gives it.
- The project's IR script reads its drop with the router's own analysis,
  which spreads a partition's current along its supply straps, and reads
  about half of sign-off's drop at the partitions; it reports its figures
  beside sign-off's and never stands in for sign-off's check.
- The top's flow constraints leave scan_en free at 1.25 ns, where its path
  into the partitions misses by about 300 ps; no sign-off mode times that
  path at that period, and the test modes meet it.
- The equivalence checks compare with scan_en, test_mode and scan_in at 0.
- Both resets must be asserted at power-up, and rst_n must follow the fall
  of test_mode, since a reset in test mode leaves the tables as they were
  (doc/interface.rst, Resets).
- The north strip grew from the plan's 18 um to 54 um to route, and the die
  from about 425 x 170 um to 521.172 x 208.44 um.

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
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |

## Building and checking

The tools come from the machine's image: the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off and is needed
to run it.

    make help          the targets
    make signoff       both levels from the committed files to GDS and views,
                       the sign-off command on both, and the project's checks
    make handoff       GDS, LEF, Liberty, SPEF, netlists and SDC of both levels
    .ci/run            the checks of every landing

`make signoff` ends with a summary and the line `make signoff: PASS` only
when the sign-off command gives SIGNOFF PASS on both levels and every
project check passes: the hand-off check, flat timing in every mode at SS
and FF with the threshold mix, hold-buffer area, shift phase separation and
the routed floorplan, IR drop at the shift workload, and the scan shift,
four-state reset, capture, MBIST and TAP simulations of the final netlists.

`.ci/run` is the test command. It runs the bench, coverage and the mutants
through `signoff run --only`, places the partition with the placement gate
and the floorplan check, proves the placed partition equal to its RTL,
places the top, runs early sign-off on both placed levels, the scan shift,
capture, MBIST and TAP simulations of both levels and the four-state reset
simulation, and runs the project's checks on damaged inputs, which must
fail. It ends with a line `N passed, N failed`.
