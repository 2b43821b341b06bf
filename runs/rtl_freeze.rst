RTL freeze
==========

The RTL is frozen at commit 234df1f, the last commit that changed ``rtl/``
(the register files' clock gates). Its ``rtl/`` tree is
``f1f85ffe14f6095f72cd8ed3233da65862816d0d`` in git. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
change and its reason go into this record.

The freeze rests on these runs of that RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench, 12 runs at the top, on RTL and on both netlists (sign-off's
       bench and gatesim)
     - all pass; sustained rate 3.269 postings a cycle, first-probe latency
       at most 8 edges in each slice
   * - coverage of lines and branches (sign-off's coverage, both levels)
     - 100% and 100% at both levels, no exclusions
   * - mutants (sign-off's mutants, both levels)
     - 27 of 30 and 18 of 20 caught at both levels (bars 26 and 14)
   * - equivalence of the routed netlists with the RTL (sign-off's equiv)
     - pass at both levels, with scan_en, test_mode and scan_in at 0
   * - full sign-off of both routed levels
     - see the sign-off records of the partition and the top

Outline at freeze
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area
   * - die, ``hacc_top``
     - 521.172
     - 208.44
     - 108,633 um2 (0.1086 mm2), 2.50:1
   * - partition, ``hacc_slice``
     - 44.28
     - 142.02
     - 6,289 um2, four of them, 11.98 um apart

The die grew from the plan's first cut (about 425 x 170 um) when the north
strip was widened from 18 um to 54 um to route; the record of the top's
routing gives the cause.

Open at freeze
--------------

Five mutants at each level survive, and each changes nothing that the
specification fixes (bench record, Mutants and coverage). A reset in test
mode leaves the tables as they were, since the banks are idle there; the
interface now requires ``rst_n`` after ``test_mode`` falls rather than a
change of the RTL.
