Testbench, mutants and the netlist simulations
==============================================

The twelve runs of the top-level testbench were run by sign-off's bench
check (``signoff run signoff/hacc_top.toml --only lock,design,bench``) on
commit 27ce61d. Every run ends in ``BENCH PASS``, each clock runs at its
period (clk 1.25 ns, scan_clk 2.0 ns, tck 20 ns) and the simulations take
2.6 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sustained rate at half occupancy (run test=workload)
     - 3.269 postings a cycle, goal at least 3.0
   * - first-probe hit, acceptance to bank write
     - 8 edges, limit 10 (assertion in run test=hazards)
   * - cycles of the workload run
     - 8,583

The same runs also passed from three random start states and from all
ones, and run test=random passed for seeds 3 to 16, in scratch builds that
are not kept.

Mutants
-------

Sign-off's mutant check passed on the third round: 26 of 30 caught over all
modules (at least 26 needed) and 17 of 20 in control logic (at least 14).
The first round caught 22 of 30, and the bench then gained checks that
empty candidate slots are all zero, that feat_out follows feat_in in test
mode, MBIST faults at middle addresses with the March order checked in time
windows, and a spill run that fills a slice queue. The survivors are listed
here because each still wants a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it yet
   * - slice drain, one pending bit inverted in the slot pick
     - it changes only the order and timing of drain beats
   * - TAP capture decoded one state early
     - the captured status is the same unless done rises in that one TCK
   * - slice 1's clock mux taking phase 2 in test mode
     - nothing in the RTL runs observes that domain's phase in test mode
   * - two changes of the spill arbiter's round robin
     - they change fairness, not what is stored
   * - table reads left enabled in test mode
     - the reads change no stored entry
   * - one queue-room bit inverted in the ingress
     - it matters only with a queue exactly full, which no run reaches

Netlist simulations
-------------------

On the placed netlists of both levels (flows of commit 5068c4e) the scan
shift simulation flushed two pseudo-random patterns through all eight
chains of the partition and all forty chains of the top, with the
partitions as netlists, and every chain returned its pattern with the
expected length and inversion. In the top's run the five domains clocked
2.0 ns apart in order (7,645 edges checked), each chain moved only on its
own phase, and rst_n held low between the patterns did not disturb the
phases (R6). The four-state reset simulation found no unknown control
output after reset on the RTL and on the netlist. It also showed a hazard
that the bench does not see: if trst_n is released before rst_n is ever
asserted, or is never asserted at all, the netlist's MBIST sequencer picks
up the TAP's unknown start bit and post_ready stays unknown. The TAP must
therefore be reset at power-up, which the integration notes must say.

Not yet run: gate-level runs of the bench on the final netlists, coverage,
and timing-aware simulation of any kind.
