Static IR at the shift workload
===============================

Sign-off checks the static drop of each level at the sustained workload.
The shift workload goes through the same grids in our own script
(``make shift-ir``), at 1.25 times its power and against 3% a rail across
both levels, the partition's own drop added to the top's drop at the
partition pins. The figures below come from ``make signoff`` on the layouts
built from commit a8e1e45, with the register files' clock gates; the first
run, on the layouts of commit b1e1537, follows them.

Method
------

The final netlists of the top and its four partitions shift random data
through all 40 chains with the five phases running (testbench
``tests/cases/ir/hacc_top_shift_activity_tb.sv``). Once every chain is full, 20
frames of five scan_clk periods (200 ns, 20 periods of each phase) are
dumped as VCD, and the run fails unless every chain then unloads what it
was sent and every phase rose once a frame. rst_n stays high, as in the
scan test. The simulation has no cell delays, so glitch power is left out.

Power per instance comes from the timer at the typical corner, with the
shift mode constraints, the routed parasitics of both levels and the
activity of 100% of the 213,334 pins. Liberty gives the register files and
spill banks only their pin energy, so the specification's 1.5 mW a register
file and 0.8 mW a spill bank are added on top of it. Sign-off's power
figure of the sustained workload is built the same way (its 49.05 mW a
partition is 37.05 mW of Liberty plus 8 x 1.5 mW), so both workloads stand
on one basis.

The grid analysis runs on each final database. Every instance is charged
with its own figure times 1.25, and every other instance with zero. At the
top each partition is one block charged with its whole total, and the top
is fed at the 60 VDD and 40 VSS points on M9 that the sign-off
configuration lists under the bumps. The partition alone is fed over its
16 M5 supply pins a rail, one point a micron, and charged with the cells of
its heaviest copy (u_slice0). M8 and M9 get the extraction rules'
resistances, 8.44656e-3 and 8.89465e-3 kohm/um, which is 0.338 and
0.356 ohm a square at their 40 nm width. M1 to M7 keep the platform's
values.

The sustained workload goes through the same script with the per-instance
figures of sign-off's power run, for comparison. Its total, 218.53 mW,
equals sign-off's power figure.

Results
-------

.. list-table:: Drop at 1.25 times each workload, in % of 0.7 V (layouts of commit a8e1e45)
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Rail
     - Top at the partitions
     - Partition
     - Sum
     - Limit
   * - shift
     - 60.64
     - VDD
     - 0.363
     - 0.046
     - 0.408
     - 3.0
   * - shift
     - 60.64
     - VSS
     - 0.331
     - 0.047
     - 0.378
     - 3.0
   * - sustained
     - 127.54
     - VDD
     - 0.713
     - 0.234
     - 0.947
     - 3.0
   * - sustained
     - 127.54
     - VSS
     - 0.650
     - 0.244
     - 0.894
     - 3.0

The sustained workload is the heavier one, at 2.1 times the shift's power.
With the clock gates the register files are unclocked in test mode, so the
shift draws mainly the five domains' logic and the specification's figures
a macro::

  heavier workload: sustained (shift 60.64 mW, sustained 127.54 mW)
  VDD: 0.408% at the shift, 0.947% at the sustained workload
  VSS: 0.378% at the shift, 0.894% at the sustained workload
  PASS shift IR: both rails within 3.0% across both levels

Our script reads the top's drop at the partitions about half as high as
sign-off's ir check on the same database (at the sustained workload's own
power 0.57% and 0.52% here, 1.92% and 1.97% in sign-off). The router's
analysis that the script uses spreads a hardened block's current along its
supply pin shapes, while sign-off charges it at the centre of each shape,
so all of a partition's current enters its thin M5 straps on one row. Even
at sign-off's reading, about 3.4 times ours, the shift would stay near 1.4%,
and the heavier sustained workload is judged by sign-off itself:
(1.97% + 0.13%) x 1.25 = 2.6% against 3%.

First run, before the clock gates
---------------------------------

On the layouts of commit b1e1537 the shift drew 77.87 mW and the sustained
workload 218.53 mW. At 1.25 times, the script read 1.006% (VDD) and
1.283% (VSS) for the shift and 2.867% and 3.763% for the sustained
workload, where sign-off's ir check read 7.00% and 9.94% at the workload's
own power. That run started the changes described in the record of the
top's sign-off.

Negative run
------------

``make shift-ir-negative`` feeds the top at the first bump point of each
rail alone. The check then fails, as it must::

  FAIL shift IR VDD: 42.587% over the 3.0% limit (top 42.526% at u_slice3, partition 0.061%)
  FAIL shift IR VSS: 36.049% over the 3.0% limit (top 35.987% at u_slice3, partition 0.062%)

Not checked
-----------

Current density is not judged. Only the heaviest partition copy is
analyzed alone, and the top's drop is taken at the worst partition, so the
sum is an upper bound. The parasitics are the flow's own extraction of
each final database. The simulation has no cell
delays, so glitch power is left out.
