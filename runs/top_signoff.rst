First sign-off run of the top
=============================

The routed top of commit efa627f went through a full sign-off run: 29 checks pass and two fail.
The excerpt is in signoff_hacc_top.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (func, SS)
     - +20 ps
   * - hold slack, worst mode and corner (FF)
     - +5 ps
   * - shift and capture, setup at SS / hold at FF
     - +165 / +5 ps
   * - port skew, clock skew, clock latency
     - 29 ps, 124 ps, 779 ps
   * - placed cells, cell area
     - 33,352, 4,773 um2
   * - power at the workload
     - 218.5 mW, of it 202.3 mW in macros
   * - static drop, VDD / VSS
     - 7.00% / 9.94% against 2.1%

Routing, DRC, LVS, equivalence, crossings, gate-level runs, coverage,
mutants, the levels check and the sustained-rate goal pass.

The drop sits at the partitions (49 mV at u_slice1, 69.6 mV at
u_slice2), while the top's own cells see under 1%. Each partition draws
49 mW in the workload and 47.7 mW of that is charged to its eight register
files: the specification's 1.5 mW a macro (12 mW) plus about 35 mW that
the macros' Liberty books as energy on every rclk and wclk edge, since the
banks are clocked every cycle. Over 6,300 um2 that is about 7.8 W/mm2,
several times the density that the review's IR split assumed. VSS is worse
than VDD because the alternating bump array leaves VSS 40 feed points on
this die against 60 for VDD.

The next steps, not yet tried, follow from this: gate the bank clocks so
that a bank is clocked only when it is read or written (the Liberty's
clock energy then follows the real access rate), lay out the bump array so
that both rails get the same number of feed points over the partitions,
and widen the M6 and M7 straps over the partitions, which carry the
partitions' current to their M5 pins. The record row waits for the first
run that closes ir.
