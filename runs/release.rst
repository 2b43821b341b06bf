Release 1.0
===========

A clean checkout of commit ead0edb, with the build folder empty, ran
``make signoff SIGNOFF_FLAGS="--release --record"``. Its layout steps
rebuilt both levels from the committed files: the partition at 4 threads
and the top, synthesized twice, at 8. The sign-off command refused the two
flags together ("CI and releases compare figures with the record; write it
in a run of your own"), so both sign-off steps failed at once, and the
project's checks ran on the new layouts, so that run's own verdict was FAIL.
The sign-off runs were then made by hand in the same checkout, after the checkout had been brought to commit
dd22a1c (3e253fc for the partition's release run, which differs only in a
project check), which changes the pending list, the shift window of the power
configurations, two of the project's checks and the Makefile, but no
input of the layouts.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``signoff run signoff/hacc_slice.toml``
     - SIGNOFF PASS, 29 checks, the record repeated (16 of 16 figures)
     - setup +86.1 ps, hold +16.3 ps, 26.2 mW, IR 0.09% VDD and 0.11% VSS,
       die 6,323 um2
   * - ``signoff run signoff/hacc_top.toml --record``, alongside the
       partition's run
     - 29 checks passed; ``levels`` failed, since the partition's run had
       not yet judged its GDS, and the power check charged the partitions
       with their Liberty alone (23.2 mW)
     - setup +24.8 ps, hold +5.7 ps, die 57,772 um2
   * - ``signoff run signoff/hacc_top.toml --only power,ir,levels
       --record``, after the partition's run
     - the three checks passed
     - 128.1 mW, IR 1.46% VDD and 1.23% VSS
   * - ``make shift-signoff``: the partition and the top at the shift
       workload
     - power and IR passed at both levels; the partition's shift power in
       the top's configuration equals its own run's
     - partition 13.64 mW, IR 0.04% a rail; top 61.7 mW, IR 0.75% VDD and
       0.63% VSS
   * - ``signoff run signoff/hacc_slice.toml --release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - as the partition's first run
   * - ``signoff run signoff/hacc_top.toml --release``
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - setup +24.8 ps, hold +5.7 ps, 128.1 mW, die 57,772 um2

Project checks on the release build
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of the final netlists
     - all 8 chains of the partition and all 40 of the top pass in 2
       patterns, phases in order
   * - capture of the final netlists against the RTL
     - every flop and output matches in 6 patterns (partition) and 4 (top,
       five phases)
   * - four-state reset, MBIST and TAP of the final netlists
     - passed
   * - IR at 1.25 times the shift workload (the project's script)
     - both rails within 3.0% across both levels
   * - threshold mix, hold buffers, routed floorplan
     - SLVT 3.10% / 0% / 1.20%; hold buffers 4.74% / 6.54% / 5.87% of logic
       area; utilization 51.5%; outline 2.50:1, channels 11.95 um, pin
       sides, keep-outs and layers passed
   * - shift phases apart at the flops
     - smallest gap 1,644.8 ps at SS (phase 1 to 2) and 1,819.3 ps at FF;
       every gap passes 1,500 ps (the check run on the flat timing's
       arrival tables)
   * - flat timing across both levels
     - func passes (setup +20.0 ps at SS, hold +1.3 ps at FF); hold in
       shift and capture fails, -25.7 ps at SS and -22.0 ps at FF: open,
       see runs/top_outline.rst
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, pin orders and the constraints of
       both levels read back; the top's shift and capture constraints differ
       from the source by up to 0.064 ps on 564 ports: open
   * - buffers by cause, hold buffers by class
     - passed (runs/buffers.rst)
   * - timing reports by mode and corner
     - 18 of 18 reports, each equal to the sign-off run's worst slack (runs/timing_reports.txt)
