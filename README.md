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

The design is not signed off. The partition `hacc_slice` is routed to GDS
and its full sign-off run gives SIGNOFF PASS (runs/signoff_hacc_slice.txt).
The top is routed to GDS and its first full sign-off run passes 29 checks
and fails two: static IR drop at the partitions, and the record row that
waits for it (runs/signoff_hacc_top.txt, runs/top_signoff.rst).

## Targets and results

Figures come from the runs named in [runs/index.rst](runs/index.rst), on the
commits given there: the partition's sign-off at commit 227dfd7, the top's
at commit efa627f, the bench at commit 27ce61d.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold in func, shift and capture at SS and FF | 1.25 ns, 40 ps setup and 10 ps hold uncertainty | partition: setup +65 ps, hold +11.5 ps; top: setup +20 ps, hold +5 ps (worst mode and corner, sign-off) | met at both levels |
| Sustained rate at half occupancy | at least 3.0 postings a cycle | 3.269 (bench run test=workload) | met |
| First-probe latency | at most 10 cycles | 8 cycles (bench assertion) | met in the bench |
| Cells | about 21,000 a partition, 16,000 of the top's own | 5,807 a partition and 33,352 at the top, routed (4,260 and 18,069 after synthesis) | under the estimate; see the first synthesis record |
| Macros | 34 | 34 (32 register files, 2 spill RAMs) | met |
| Outline | near 2.5:1, long side east-west | 521.10 x 208.44 um, 2.50:1 | met |
| Partition utilization | 52% | 51.8% routed | met |
| Channels between partitions | at most 12 um | 11.99 um | met |
| Pin edges | fabric north, through-bus west/east, test south | as specified, checked by the floorplan check | met |
| Layers | partition M1 to M5, top M1 to M7, M8 and M9 power | as configured, checked by the floorplan check | met at placement |
| SLVT share | at most 35% of cells | partition 1.6% routed, top 0% placed | met; no script yet on the final netlists |
| Hold buffers | under 8% of cell area | partition 3.0% routed, top 6.4% after the clock tree | no script yet on the final netlists |
| Static IR drop | 0.3% partition, 2.1% top, at the workload | partition 0.24%; top 7.00% VDD, 9.94% VSS (sign-off) | partition met; top missed, see runs/top_signoff.rst |
| Shift phases apart at the flops | at least 1.5 ns | not measured (no clock tree yet) | open |
| Scan chains | 8 a domain, 40 at the pins | 8 x 77-78 a partition, 8 x 698-699 in the top's domain | all 40 flushed in the shift simulation on the placed netlists |

## What is open

- Static IR drop at the top, 7.00% on VDD and 9.94% on VSS against 2.1%,
  at the partitions, whose register files draw most of the power
  (runs/top_signoff.rst gives the cause and the next steps), and the record
  row of the top that waits for it. Both stand in signoff/pending.
- The hand-off views of both levels, and `make signoff`.
- The north strip grew from the plan's 18 um to 54 um to route, and the die
  from about 425 x 170 um to 521.1 x 208.44 um.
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
