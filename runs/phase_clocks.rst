Test phases created where they are generated
============================================

Release 1.0 created each shift phase at the test input (B1) of its
domain's clock mux and, by a name pattern, at the test input of each copy
of the mux that the tree builder makes near its loads. Three project
figures followed from that definition: the project's flat timing read hold
in shift and capture at -25.7 ps (SS) and -22.0 ps (FF), where sign-off
timed the same paths positive; the hand-off constraints of the test modes
differed from the source constraints by up to 0.064 ps on 564 ports; and
the top's flow repaired hold a second time after global routing, with the
phases beside ``clk``.

This record covers the change and the runs that judged it. Commits:
b4f7b4b (definition, second hold pass dropped), 97c0f13 (hand-off
comparison), 51ad7e6 (record). The layout of the top is that of release 1.0
up to global routing, since the netlist and every step before the hold
repair after global routing are unchanged; the partition is unchanged.

The phase's path to the mux copies
----------------------------------

``make phase-spread`` (flow/checks/phase_spread.tcl) reads each phase's
arrival at the test input of its mux and of the mux's copy, and at the
register clock pins behind each, in flat timing of both levels in shift
mode. Before: the hand-off netlists and wires of release 1.0 with its
constraints; after: those of this layout with the new constraints. Arrivals
count from ``scan_clk``'s edge, early/late, in ps.

.. list-table::
   :header-rows: 1

   * - Phase
     - Corner
     - Spread over the copies' B1, before / after
     - Spread over the flops (early, late), before
     - after
   * - ``scan_phase0`` (top, 1,890 + 3,706 flops)
     - SS
     - 0.4 / 0.3
     - 123.4, 135.1
     - 121.4, 132.9
   * - ``scan_phase0``
     - FF
     - 0.4 / 0.3
     - 57.1, 61.4
     - 56.1, 60.3
   * - ``scan_phase1`` to ``scan_phase4`` (619 + 2 flops each)
     - SS
     - 0.0 to 0.1 / 0.0 to 0.1
     - 24.7 to 29.7, 31.5
     - 24.7 to 29.7, 31.5
   * - ``scan_phase1`` to ``scan_phase4``
     - FF
     - 0.0 to 0.1 / 0.0 to 0.1
     - 20.9 to 27.8, 20.0 to 27.7
     - 20.9 to 27.8, 19.9 to 27.7

The test inputs of a mux and of its copy are on one net, driven by one
buffer that the tree builder puts in front of both (``clkgate_enable*``),
so the phase reaches them together: no copy takes the phase over repair
buffers of its own in these layouts. The registers behind the top's mux and
behind its copy are about 50 ps apart (SS), and ``clk`` sees the same
difference in ``func``: the mux's subtree of 1,890 registers, with the
clock gates of the configuration rows and the spill stages, comes later
than the copy's 3,706 registers (func, SS: 347 to 509 ps behind the mux,
315 to 434 ps behind the copy, with both test inputs and both ``A1`` pins
reached within 1.1 ps). No tree was built for the phase's way to the
copies, since there is nothing to balance at their inputs; the spread at
the flops is the tree's own, which sign-off and now the flat timing time
with its common part credited.

Definition
----------

constraints/hacc_top_phases.sdc creates phase k at the output of the first
inverter behind the ring register ``u_test/u_phase_gen/phase_q[k]`` (the
kit's flops have an inverted output alone), past any repair buffer between
the two, one source a phase and no name pattern for copies. The test modes'
constraints source it, and so do the flow's report of the phases' hold
after global routing and the hold classes. The way from the generator to
every mux copy is then the phase's own clock network, and both timers
credit its common part as reconvergence pessimism: on the worst shift hold
path at SS the project's flat timing credits 76.0 ps (11.9 ps before).

Read on the release 1.0 netlists and wires with no layout change, the new
definition took the flat timing's hold in shift at SS from -25.7 to +34.6 ps.

Before and after
----------------

Before: release 1.0 (runs/release.rst). After: the layout of this change,
signed off by ``make signoff-record`` (both levels) and the project's checks
on it in the working tree; the release build repeats them (runs/release.rst,
release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After
   * - flat timing, func: setup SS / hold SS / hold FF
     - +20.0 / +34.6 / +1.3
     - +57.9 / +27.2 / +1.5
   * - flat timing, shift and capture: setup SS / hold SS / hold FF
     - +20.0 / -25.7 (76 ends) / -22.0
     - +116.2 / +25.3 / +1.5
   * - sign-off, top: setup / hold (worst mode and corner)
     - +24.8 / +5.7
     - +57.1 (func SS) / +4.1 (func, shift and capture at FF, a scan path
       into the configuration rows)
   * - sign-off, top: hold in shift at SS / FF
     - +34.1 / +5.7
     - +26.5 / +4.1
   * - hand-off constraints against the source constraints
     - 564 ports up to 0.064 ps apart (shift and capture)
     - 8 ports of phase 3 at FF up to 0.004 ps apart; equal within the
       check's 0.003 ps of rounding and two float steps (0.0101 ps)
   * - hold repair after global routing
     - two passes (``clk``, then the phases beside it)
     - one pass; the phases' hold beside ``clk`` at global route, only
       reported: +7.3 ps
   * - hold buffers of the top
     - 4,582 (344.7 um2), 6.54% of its cell area
     - 4,333 (327.8 um2), 6.24%
   * - hold buffers of the whole design
     - 5.87%
     - 5.68%
   * - smallest gap between phases at the flops, SS / FF
     - 1,644.8 / 1,819.3 ps
     - 1,633.9 / 1,813.6 ps
   * - top power at the sustained workload
     - 128.08 mW
     - 128.08 mW

Hold buffers of the top by class (``make hold-classes``, at the fast
corner; a buffer counts in the class of the worst hold path through it):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - After
   * - port paths, minimum input delay 0 (``feat_in`` alone)
     - 2,040 (1,593)
     - 1,991 (1,546)
   * - scan paths in shift
     - 1,832
     - 1,719
   * - registers, ``clk`` to ``clk``
     - 299
     - 623
   * - ``scan_phase0`` to ``scan_phase0``
     - 402
     - 0
   * - ``tck`` to ``scan_phase0``
     - 9
     - 0
   * - all
     - 4,582
     - 4,333

Without the second pass the buffers that it had placed for the phases are
gone, and some of the paths that they also served now take their buffers
in the ``clk`` pass, which is why that class grew. The top's hold buffers
stay 0.24 points over the project's aim of 6%; the through-bus inputs are
the largest class.

The hand-off comparison
-----------------------

Each hand-off file's port slacks are compared with those of the source
constraints. The residual 0.004 ps on eight outputs of phase 3 at FF is the
timer's arithmetic: it keeps times as 32-bit floats, whose step is
0.0018 ps between 8 and 16 ns and 0.0036 ps up to 32 ns, and the hand-off
file sums the same required time from other terms (a figure in place of the
reference register's latency). Moving that output delay's figure by
0.002 ps at a time (-31.883, -31.881, -31.879, -31.877) moved the slack of
``scan_out[24]`` to 9306.671, 9306.667, 9306.664 and 9306.664 ps. Each
slack table now states the float step at twice the longest period of its
clocks, and the comparison allows the 0.003 ps of rounding it had and two
such steps: 0.0101 ps in every mode of the top, where ``tck`` has 20 ns.
The damaged input delay of the negative run is still reported.

Attempts that did not stand
---------------------------

- A kit buffer per phase in the phase generator's RTL, as a named pin for
  the definition. The netlist changed by those five cells, the tree builder
  then made no copy of the top's clock mux, and the gated registers of the
  configuration rows came up to 290 ps after the ungated ones: setup at
  global route -168.6 ps. Moving those clock gates to the middle of their
  registers (-199.8 ps), moving the mux into the strip (-205.3 ps) and
  keeping the tree's trunks on M4 or M5 and up (-182.0, -183.3 ps) did not
  mend it, so the RTL stays as it was and the definition names the
  inverter behind each ring register.
- Trimming each hand-off figure by the slack difference that a trial timing
  of the written file showed: the float steps made the response uneven
  (a figure moved by 0.004 ps moved the slack by 0.007 ps) and six ports
  stayed 0.003 to 0.004 ps apart. Taken back.
