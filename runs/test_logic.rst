Capture, MBIST and TAP on the final netlists
============================================

These runs show the test logic working on the final netlists of both
levels, written from the routed databases built from commit 0e40cb0. Each
level was simulated in zero delay with the kit's cell models, two threads a
run. At the top the partitions are the partition's final netlist, four
times.

Capture
-------

A capture pattern loads a pseudo-random state into every flop through the
chains, clocks one capture cycle with ``scan_en`` low, and shifts the result
out while the next pattern goes in. The RTL runs in the same simulation on
the same clocks and inputs. At the falling edge before the capture it takes
the loaded state, register by register, under the names that synthesis kept
for the flops, and after the capture it is read the same way. Every
unloaded bit must equal the RTL's, and no bit may be unknown on either side.
Before the capture edge the outputs of both sides are compared as well.

The functional inputs and the 64-bit outputs of all banks get random values
for each pattern, the same on both sides. The banks are not clocked in test
mode, so without that their outputs would stay unknown. The last pattern
captures with ``rst_n`` low.

At the top a capture is one frame of five ``scan_clk`` periods, in which
each domain clock rises once in ring order. A domain late in the frame sees
what the earlier ones captured. The RTL's own phase generator runs in
lockstep with the netlist's, so it clocks the domains in the same order, and
the domain clocks of both sides are compared at every falling edge of
``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops, chains
     - RTL registers
     - Patterns
     - Flops changed by each capture
     - Wrong or unknown
   * - hacc_slice
     - 619, 8
     - 57
     - 6
     - 128, 143, 172, 110, 112, 143
     - 0
   * - hacc_top
     - 8,067, 40
     - 385
     - 4
     - 1,791, 1,413, 1,703, 1,932
     - 0

::

    capture map: 8067 flops in 40 chains, 385 RTL variables, 34 macros
    hacc_top pattern 1: capture edges in the order slice 3, top, slice 0, slice 1, slice 2
    hacc_top capture pattern 1: 8067 flops in 40 chains, 1791 changed by the capture, 0 wrong, 0 unknown, 0 chains fail
    hacc_top capture: all 40 chains and the outputs match the RTL in 4 patterns, five phases

MBIST and TAP
-------------

The partition's MBIST was started through its ``mbist_start`` port, since
the partition has no TAP. At the top every run goes through the TAP:
MBIST_CTRL starts it, MBIST_STATUS is polled until done reads 1, and the
start bit is then cleared, which must read back 1 and clear the status.

The macro models take a stuck bit from the command line (``+regfile_fault``
or ``+ram_fault`` with a place in the instance path, and ``+fault_word``,
``+fault_bit`` and ``+fault_value``). The bench checks that exactly the
named macros took it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Result
   * - hacc_slice
     - clean
     - done 776 cycles after start, fail 0
   * - hacc_slice
     - one stuck bit in bank b, for each b from 0 to 7
     - fail 1 in each of the eight runs
   * - hacc_top
     - IDCODE after Test-Logic-Reset and loaded, instruction capture
     - 32'h1ACC_0001 and 4'b0001, register 32 bits long
   * - hacc_top
     - BYPASS by 4'b1111 and by the unused 4'b0101
     - captures 0, one bit long
   * - hacc_top
     - clean MBIST between queries
     - MBIST_STATUS 8'b0000_0001, ``post_ready`` low 2,570 cycles
   * - hacc_top
     - MBIST started inside a query
     - 8'b1000_0001 (refused), ``post_ready`` not held low
   * - hacc_top
     - stuck bit in bank 5 of slice 2 and in spill bank 1
     - 8'b0101_0011 (slice 2 and spill)
   * - hacc_top
     - stuck bit in bank b of all four slices and in spill bank b mod 2,
       for each b from 0 to 7
     - 8'b0111_1111 in each of the eight runs

So each of the 34 macros reported its stuck bit through the TAP in at
least one run, with bits stuck at 0 and at 1.

::

    hacc_top_tap_tb.dut.u_slice2.u_table.g_bank[5].u_bank.u_macro: bit 21 of word 37 reads 1
    hacc_top_tap_tb.dut.u_spill.u_bank1.u_macro: bit 21 of word 37 reads 1
    hacc_top tap MBIST: MBIST_STATUS 01010011 after 13 reads, post_ready low 2570 clk cycles
    hacc_top tap MBIST result 01010011, fail bits 10100 expected: pass

Checks on damaged inputs
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Damage
     - Seen
   * - ``capture-sim-negative``
     - partition netlist with the D of ``u_probe/compare_valid_q`` on the D
       net of ``u_drain/sweeping_q``
     - the shift check passes, and the capture fails that flop alone in 3
       of 6 patterns
   * - ``capture-sim-negative``
     - top netlist with the D of ``u_config/query_active_q`` on the D net
       of ``u_ingress/quiet_q``
     - the capture fails that flop alone in 2 of 4 patterns
   * - ``mbist-sim-negative``
     - stuck bit in a bank that the partition's bench takes as clean
     - fail 1 where 0 was expected
   * - ``mbist-sim-negative``
     - stuck bit in bank 0 of slice 1 that the top's bench takes as clean
     - MBIST_STATUS 8'b0000_1011
   * - ``mbist-sim-negative``
     - faults named at places that no model has
     - refused: 0 macros took a fault, 2 named
   * - ``tap-sim-negative``
     - RTL copy with IDCODE 32'h1ACC_0003
     - both IDCODE checks fail
   * - ``tap-sim-negative``
     - RTL copy whose BYPASS register is two bits long
     - both BYPASS checks fail

::

    damaged: D of u_probe/compare_valid_q$_SDFF_PP0_ moved to u_drain/_0605_, the D of u_drain/sweeping_q$_SDFFE_PP0P_
    hacc_slice shift: all 8 chains pass in 2 patterns
    hacc_slice pattern 1: u_probe/compare_valid_q$_SDFF_PP0_, loaded 1, RTL 1, netlist 0
    hacc_slice pattern 1 chain 4: FAIL, 1 of 77 flops wrong, 0 unknown in the netlist, 0 in the RTL

Run times
---------

Wall time of each target on the final netlists, including the netlists
written from the databases. The same targets also passed on the placed
netlists, as ``.ci/run`` runs them.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``slice-capture-sim``
     - pass
     - 0.6 s
   * - ``top-capture-sim``
     - pass
     - 3.5 s
   * - ``capture-sim-negative``
     - pass (every damage seen)
     - 4.8 s
   * - ``slice-mbist-sim``
     - pass, 9 runs
     - 2.5 s
   * - ``top-tap-sim``
     - pass, 10 runs
     - 13.4 s
   * - ``mbist-sim-negative``
     - pass (every damage seen)
     - 2.6 s
   * - ``tap-sim-negative``
     - pass (every damage seen)
     - 1.6 s

Not checked
-----------

Every run is in zero delay, so none of them says anything about timing.
The capture patterns are random states, not generated test patterns, and
no fault coverage was measured. About a fifth of the flops change in a
capture, because random enables leave many clock gates off. The stuck bits
sit on the read data of the models, so address decoder and coupling faults
were not modelled. Refusal was tried only for an open query, not for
queues or a drain that are still busy.
