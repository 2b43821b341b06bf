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

The design is not signed off. Both levels are synthesized, scan-stitched
and placed; clock trees, routing, GDS and the full sign-off run come next.

## Targets and results

Figures come from the runs named in [runs/index.rst](runs/index.rst), on the
commits given there (placement at commit 5068c4e, the bench at commit
27ce61d). Slack is at the slow corner in func mode, before the clock
tree.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | placed: partition +85 ps, top +32 ps (ideal clocks) | open: no clock tree or routing yet |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 5,373 a partition, 35,916 at the top, placed (4,260 and 18,069 after synthesis) | estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Outline | near 2.5:1, long side east-west | 453.6 x 181.44 um, 2.50:1 | met at placement |
| Partition utilization | 52% | 51.0% at placement | met within the check's 2 points |
| Channels between partitions | at most 12 um | 11.99 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified, checked by the floorplan check | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | as configured, checked by the floorplan check | met at placement |
| SLVT share | at most 35% of cells | partition 2.3%, top 0% (placed) | met at placement |
| Hold buffers | under 8% of cell area | not measured (no hold repair yet) | open |
| Static IR drop | 0.3% partition, 2.1% top, at the workload | not measured | open |
| Shift phases apart at the flops | at least 1.5 ns | not measured (no clock tree yet) | open |
| Setup and hold in func, shift, capture at SS and FF | met | not measured | open |
| Scan chains | 8 a domain, 40 at the pins | 8 x 77-78 a partition, 8 x 698-699 in the top's domain | all 40 flushed in the shift simulation on the placed netlists |

## What is open

- Clock trees, routing, GDS, hand-off views and the full sign-off at both
  levels, with `make signoff`.
- The top's north strip showed a global-route overflow of 15,855 in a
  probe at placement; it must be cleared before detailed routing.
- Flat timing across the hierarchy, and the scripts for IR at the shift
  workload, the threshold mix, hold-buffer area and phase separation. The
  scan shift and four-state reset simulations run on the placed netlists and
  must be repeated on the final ones.
- Coverage, and RTL freeze.
- Six surviving mutants want better tests (listed in runs/bench.rst), although
  the bars of 26 of 30 and 14 of 20 are met.
- Both resets must be asserted at power-up (doc/interface.rst, Resets): the
  reset simulation showed that the TAP's unknown start bit reaches the MBIST
  sequencer otherwise.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench, its hook package and the macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement and scan scripts of each level, and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | the specification's limits and the sign-off configurations |
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |

## Building and checking

The tools come from the machine's image: the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, and the sign-off command
`signoff`, which is the project's sign-off and is needed to run it.

    make help          the targets
    make slice-place   partition through placement
    make top-place     top through placement (builds the partition first)
    .ci/run            the checks of every landing

`.ci/run` is the test command. It runs the bench and the mutants through
`signoff run --only lock,design,bench,mutants`, places the partition with
the placement gate and the floorplan check, proves the placed partition
equal to its RTL, places the top, runs early sign-off on both placed
levels, the scan shift simulation of both levels and the four-state reset
simulation, and runs the project's checks on damaged inputs, which must
fail. It ends with a line `N passed, N failed`.
