Integration
===========

The score accumulator is delivered as two hardened levels. ``hacc_top`` is
the one that goes into the chip, and it contains four copies of the
partition ``hacc_slice`` as blocks (``u_slice0`` to ``u_slice3``, west to
east). Each level has its own set of views, written from its final routed
database by ``make handoff`` into ``build/handoff/hacc_slice`` and
``build/handoff/hacc_top``. Anyone who times or checks the top flat needs
the partition's folder as well, because the top's netlist and SPEF stop at
the partition's pins. The ports and their behaviour are specified in the
Interface document, and the port budgets in the Specification, section
Budgets.

Outline, pins and supplies
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Layers
   * - ``hacc_top``
     - 380.052 x 152.01
     - 1,694 on M5 (north and south edges) and M4 (west and east edges)
     - ``VDD`` and ``VSS`` straps on M9, running north to south, one pair
       every 5.556 um
     - M1 to M7 for signals, M8 and M9 for the grid alone
   * - ``hacc_slice``
     - 73.872 x 85.59
     - 287 on M5 (north and south edges)
     - ``VDD`` and ``VSS`` straps on M5, running north to south over the
       whole height, one pair every 2.688 um
     - M1 to M5

The top's pins stand in groups, each at a fixed pitch. Spans are measured
from the west end of the north and south edges and from the south end of
the west and east edges, and give the first and last pin centre of the
group. Buses run from their lowest bit.

.. list-table:: Pins of ``hacc_top``
   :header-rows: 1

   * - Edge
     - Layer
     - Ports in order
     - Span (um)
     - Pitch (um)
   * - north
     - M5
     - ``post_valid``, ``post_ready``, ``post_data``
     - 93.372 to 142.716
     - 0.192
   * - north
     - M5
     - ``cand_valid``, ``cand_ready``, ``cand_data``
     - 165.372 to 214.716
     - 0.192
   * - north
     - M5
     - ``clk``, ``rst_n``
     - 216.732 to 217.116
     - 0.384
   * - west
     - M4
     - ``feat_in``
     - 13.98 to 92.172
     - 0.144
   * - east
     - M4
     - ``feat_out``
     - 13.98 to 92.172
     - 0.144
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[3]``
     - 10.572 to 15.948
     - 0.768
   * - south
     - M5
     - ``scan_in[8k+8]`` to ``scan_in[8k+15]``, then ``scan_out[8k+8]`` to
       ``scan_out[8k+15]``, below the scan pins of ``u_slice<k>``
     - 58.38 to 64.14 for ``u_slice0``, 85.824 um further east for each
       following partition
     - 0.384
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``
     - 187.356 to 192.732
     - 0.768
   * - south
     - M5
     - ``scan_in[4]``, ``scan_out[4]`` and so on to ``scan_out[7]``
     - 364.092 to 369.468
     - 0.768

The partition's signal pins are on its north edge, in the order
``spill_*``, ``req_*``, ``rst_n``, ``clk``, ``cfg_*``, ``idle``,
``mbist_*`` and ``drain_*``, spread over 2.1 to 71.8 um. Its test pins are
on the south edge between 27.5 and 46.4 um, under the spine where the
chains run, with each chain's two ends side by side and ``test_mode`` and
``scan_en`` in the middle. The partitions stand in one row at a pitch of
85.824 um, with channels of 11.952 um between them, and their lower edge is
10.26 um above the top's.

Both levels write their pin order from the final database into
``<level>_pins.txt`` in the hand-off folder, one line a pin with its
direction, edge, position along the edge, layer and centre in um from the
lower left corner. The floorplan places the pins from
``flow/hacc_top/pin_order.cfg`` and ``flow/hacc_slice/pin_order.tcl``, and
the hand-off check compares the pin order with them.

The partition's abstract blocks M1 to M5 over its whole outline, so the top
routes across it on M6 and M7. The top's M6 straps over the partitions come
every 2.7 um a net and meet the partition's M5 straps through vias placed
over them.

The top is fed from bumps on a 50 um grid with ``VDD`` and ``VSS``
alternating along rows and columns. There are eight columns from 15.026 um
and three rows from 25 um, measured from the top's lower left corner, 24
bumps in all, and the bump nearest that corner is ``VDD``. The M9 straps
are placed so that each bump lies halfway between a ``VDD`` and a ``VSS``
strap, and sign-off feeds each bump into the M9 straps of its net under its
pad. The chip's bump map must keep these positions, or the IR analysis has
to be repeated.

Clocks and modes
----------------

The core clock ``clk`` enters on the north edge. The top's tree drives the
top's own registers, the spill RAMs and the ``clk`` pins of the four
partitions, and each partition has its own tree behind its pin. The top
delivers ``clk`` to each partition's pin early by the partition's insertion
delay, so registers on both sides of a partition boundary see about the
same arrival. The top was built against the partition's Liberty model,
which carries that delay. The spill RAMs also hang on an early branch,
which absorbs their hold time without delay chains.

The models give the insertion delay of each level from its ``clk`` pin to
its registers. The table lists the early and late figures for a rising
edge with 40 ps of transition at the pin, including the derates of the
constraints.

.. list-table:: Clock insertion delay, early to late (ps)
   :header-rows: 1

   * - Level
     - slow
     - typical
     - fast
   * - ``hacc_top``
     - 291 to 467
     - 216 to 336
     - 173 to 263
   * - ``hacc_slice``
     - 127 to 183
     - 94 to 130
     - 73 to 99

The test clock ``scan_clk`` (500 MHz) enters on the south edge and clocks
only the phase generator. This is a one-hot ring of five flops, which makes
five phases of 100 MHz, each high for 2 ns and each rising 2 ns after the
one before. A clock mux per domain selects ``clk`` when ``test_mode`` is 0
and the domain's phase when it is 1. Phase 0 clocks the top's own domain
and phase k+1 clocks ``u_slice<k>``, so the shift current is spread over
five edges in every 10 ns. The constraints create each phase where it is
generated, at the inverter behind its ring register
(constraints/hacc_top_phases.sdc), so that the way to the domain's clock
mux and to the copies that the tree builder makes of it is the phase's own
clock network. The TAP runs on ``tck`` (50 MHz), which is asynchronous to
both.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks of ``hacc_top`` (period)
     - Clock of ``hacc_slice`` (period)
   * - ``func``
     - 0, 0
     - ``clk`` (1.25 ns), ``scan_clk`` (2 ns), ``tck`` (20 ns)
     - ``clk`` (1.25 ns)
   * - ``shift``
     - 1, 1
     - ``scan_clk`` (2 ns), its five phases ``scan_phase0`` to
       ``scan_phase4`` (10 ns), ``tck``
     - ``clk`` (10 ns, the partition's phase)
   * - ``capture``
     - 1, 0
     - as in ``shift``
     - as in ``shift``

The clock muxes are plain gates, so ``clk`` must be stopped low while
``test_mode`` changes, and the scan tests hold it low throughout test mode.
``test_mode`` and ``scan_en`` are untimed in every mode, and the
constraints assume that the tester changes ``scan_en`` only between shift
and capture, with the phases stopped.

``scan_en`` reaches 6,423 loads in both levels through a buffer tree, one
branch for each fence of the top and each partition's pin. Its last load
settles 412.5 ps after the port at SS (279.3 ps at FF), with at most
202.2 ps of transition at any load (``make scan-en-settling`` on the
release 1.3 layouts). The tester must therefore leave at least 0.5 ns
between a change of ``scan_en`` and the next phase edge.

In ``shift`` and ``capture`` the tester applies each input 1 to 4 ns after
the phase that samples it rises at the registers, and strobes each output
0.5 ns before that phase rises again. The fabric ports and chains 0 to 7
belong to phase 0, and chains 8k+8 to 8k+15 to phase k+1. In every mode the
tester changes ``tms`` and ``tdi`` after the falling edge of ``tck`` and has
them settled within 4 ns, and ``tdo`` changes on the falling edge and is
sampled at the next rising edge with 4 ns of setup.

Resets and power-up
-------------------

Both resets are active low and asserted asynchronously. ``rst_n`` is
released through a synchronizer in each domain, so the chip can drive it
from any clock or none. Each domain's registers reset synchronously, which
means ``clk`` must run while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles, and 20 ns in test mode
     - each slice clears its 128 lines, and ``post_ready`` rises at most 132
       cycles later
   * - ``trst_n``
     - 1 ``tck`` cycle (20 ns), with or without ``tck`` running
     - the TAP is in Test-Logic-Reset with IDCODE selected and the MBIST
       start bit low

``trst_n`` must be released while ``tck`` is stopped, as the constraints
assume. The TAP can also be reset by five ``tck`` cycles with ``tms``
high.

Both resets must be asserted at power-up. The MBIST start bit in the TAP is
unknown until ``trst_n`` has cleared it, and once ``rst_n`` is released an
unknown start bit can reach the MBIST sequencer. A clean start therefore
runs as follows:

#. Power up with ``rst_n``, ``trst_n``, ``test_mode`` and ``scan_en`` low.
#. Run ``clk`` for at least 8 cycles with ``rst_n`` low.
#. Release ``trst_n`` with ``tck`` stopped, then release ``rst_n``.
#. Send the first posting once ``post_ready`` is high.

In test mode the reset synchronizers are bypassed and ``rst_n`` reaches the
registers directly. The banks are idle there, so the clear that follows a
reset in test mode writes nothing, and the tables keep whatever the test
left in them. After ``test_mode`` falls, ``rst_n`` must therefore be
asserted for at least 8 ``clk`` cycles before the first posting.

Test access
-----------

Scan
~~~~

Every flop is on a scan chain except the TAP, the phase generator, the
reset synchronizers and the first stage of every other synchronizer. Each
of the five domains has eight chains, balanced by length, and all 40 reach
the top's pins. The partitions' chains run from the top's pins straight to
the partition's pins, with no scan cell of the top on them.

.. list-table::
   :header-rows: 1

   * - Chains at the top's pins
     - Domain
     - Phase
     - Length (flops)
   * - 0 to 7
     - top
     - ``scan_phase0``
     - 794, and 793 for chains 4 to 7
   * - 8k+8 to 8k+15
     - ``u_slice<k>``
     - ``scan_phase<k+1>``
     - 94, and 95 for the partition's chains 1, 3, 5 and 7

The scan cell (``SDFH``) has only an inverted output, so every cell inverts
the bit that it shifts. The cells of each chain are listed in shift order,
from ``scan_in`` to ``scan_out``, in ``build/hacc_top/scan_chains.txt`` for
the top's domain and in ``build/hacc_slice/scan_chains.txt`` for the
partition, where chain n is the top's chain 8k+8+n in ``u_slice<k>``.

A frame is 10 ns, in which every domain shifts once on its own phase.
While ``test_mode`` is low and ``scan_clk`` runs, the ring holds phase 0
high. It starts once ``test_mode`` has passed its two-flop synchronizer on
``scan_clk``. With ``test_mode`` raised away from a rising edge of
``scan_clk``, phase 1 first rises on the third rising edge after it, and
the phases then follow in the order 1, 2, 3, 4, 0. The scan tests run
``scan_clk`` for four cycles before ``test_mode`` rises and wait four
frames after it before they shift. A full load takes 794 frames (about
8 us). A pattern may pulse ``rst_n`` while shifting, for at least 20 ns.
The phase generator has no reset but ``test_mode``, so ``rst_n`` never
moves the phases.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 4'b0001. ``tdo`` has no output enable and is driven low outside
Shift-IR and Shift-DR. A chip whose TDO pin must float outside those
states has to add the enable.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0010
     - 32 bits, 32'h1ACC_0001, selected after Test-Logic-Reset
   * - MBIST_CTRL
     - 4'b1000
     - 1 bit, the MBIST start bit
   * - MBIST_STATUS
     - 4'b1001
     - 8 bits, read only
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit, captures 0

The status bits are given in the Interface document, section Test
access port.

MBIST
~~~~~

MBIST tests all 34 macros with a March C- algorithm, at speed on ``clk`` in
functional mode. Each slice runs its own engine on its eight banks and the
top runs one on the two spill RAMs, all in parallel. The TAP starts the run
through a synchronizer into the ``clk`` domain. A run goes as follows:

#. Bring the block between queries, which is after a reset or after the
   end-of-query beat has been accepted, before the next posting.
#. Load MBIST_CTRL and shift a 1 into it. The start bit is set in
   Update-DR.
#. Wait at most 2,575 ``clk`` cycles (3.2 us at 800 MHz), while
   ``post_ready`` stays low. At the end of the run the slices clear their
   tables and ``post_ready`` rises, with the start bit still high.
#. Load MBIST_STATUS and read it until done (bit 0) reads 1. Fail and
   refused are valid from then on.
#. Load MBIST_CTRL and shift a 0 into it. This clears done, fail and
   refused, and nothing else. The next run needs the start bit low first.

A start outside the conditions of the Interface document (section Test
access port), such as one during a query or during the clear after a reset,
is refused. Done and refused then rise at once, fail stays 0 and nothing
else changes. The host clears the
start bit and tries again after the query has ended. A run in mid-query
would overwrite the banks under live spill pointers and send test data as
candidates, which is why the block refuses it. Clearing the start bit
before done stops a run, and the slices still clear their tables.

Power and IR drop
-----------------

Static IR drop may be at most 3% a rail at 1.25 times the power of the
heavier of two workloads, which is 2.4% at the workload's own power. The
levels share that as 0.3% for the partition and 2.1% for the top, since
their drops add. The sustained workload is the testbench's run at half
occupancy, whose activity gives the functional power. The shift workload
shifts random data through all 40 chains with the five phases running.
Both count 1.5 mW for each register file and 0.8 mW for each spill RAM on
top of the macros' Liberty pin energy, and both are fed from the bumps
above.

.. list-table:: Power and static drop by workload. Drops are at the
   workload's own power, the partition's own drop added to the top's drop
   at the partition pins, in % of 0.7 V.
   :header-rows: 1

   * - Workload
     - Power (mW)
     - IR VDD (%)
     - IR VSS (%)
     - Where measured
   * - sustained workload
     - 117.9 (24.35 a partition)
     - 1.44 (1.35 + 0.09)
     - 1.25 (1.14 + 0.11)
     - sign-off power and IR of both levels
   * - shift workload
     - 61.8 (13.78 a partition)
     - 0.80 (0.76 + 0.04)
     - 0.68 (0.64 + 0.04)
     - sign-off power and IR of both levels at the shift workload
       (``make shift-signoff``)

The figures are those of the release 1.3 build (runs/release.rst). Power and
drop rest on the macros' typical views and the figures a macro given
above, so they are estimates.

Views
-----

Each hand-off folder holds the files below, named after its level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - final layout. The top's has the partition's layout merged in.
   * - ``<level>.lef``
     - abstract with the outline, the signal and supply pins, and every
       layer that the level uses blocked over the whole outline
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the level as one cell, one file a corner
   * - ``<level>.v``
     - routed netlist without taps, fill and decaps (cells with supply pins
       alone), with the partitions and the kit's memories as instances of
       their cells
   * - ``<level>_physical.v``
     - the same netlist with taps, fill and decaps
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the level's own nets
   * - ``<level>_<mode>_<corner>.sdc``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner, which read on their own. A mode with the same figures at
       every corner has one file, ``<level>_<mode>.sdc``.
   * - ``<level>_pins.txt``
     - pin order from the final database
   * - ``MANIFEST.txt``
     - checkout and database that the views come from, and the SHA-256 of
       every file

The register files of the partition and the spill RAMs of the top are the
kit's example memories. They have an abstract and a typical Liberty view but
no layout, so they appear in the GDS as empty cells.

Constraints
-----------

Every mode has its own SDC at each corner, and it reads on its own. The
project's constraints count each port delay from the clock's arrival at one
register, the one nearest the mean arrival of the tree, which the sign-off
tool's SDC procedures pick once the tree is built. Chip integration has no
such procedures, so ``make handoff`` reads the constraints on the routed
netlist and its wires one mode and corner at a time, as sign-off does, and
writes each port delay as a figure against the clock's edge at its source.
A comment above the delays names the reference register and its latency.
Input delays include the latency and output delays are reduced by it. For
example, the partition's request inputs have 600 ps outside the block in
``func``. At the slow corner the clock reaches the reference 193.130 ps
(early) to 234.439 ps (late) after the edge, so ``hacc_slice_func_slow.sdc``
gives them ``-max 834.439`` and ``-min 193.130``.

Two cases need more, and both occur at the top in ``shift`` and
``capture``. Delays on a generated clock (the scan phases) are given with
``-source_latency_included``. Their output delays also take in the spread of
the clock's source latency, because OpenSTA credits that spread back as
reconvergence pessimism, so a timer that does not is pessimistic by it. A
``set_max_delay -ignore_clock_latency`` leaves the reference's latency out
of a port delay, so each such path to an output (``rst_n`` to
``cand_valid`` and ``post_ready``) gets a bound of its own at the end of the
file.

``make handoff-check`` reads each file in a session that loads nothing from
outside the hand-off folder and compares every port's slack with that of
the source constraints. They agree within 0.003 ps of rounding and two
steps of the timer's single-precision times at twice the longest period
(0.0036 ps a step at the top's 40 ns): on the phases' outputs the two
sessions sum the same required time from other terms.

Every mode derates cells and wires by 5% both ways and the kit's memories by
10%, since they have a typical view only. Every mode also adds 40 ps of
setup and 10 ps of hold uncertainty.

Timing models
-------------

A model is written from the routed database with its extracted wires and
propagated clocks, in one session a corner, since a session with several
corners loaded gives the fast model the slow clock-to-output times. The
constraints lose their ``set_driving_cell`` lines first, because the model
would otherwise count the input driver's delay into every arc. The
partition's model comes from its flow constraints, with ``test_mode`` and
``scan_en`` free, which are the constraints that the top was built against.
The top's model comes from its ``func`` mode.

The arcs start at the clock pin and include the level's own clock tree, so
the clocks must be propagated where a model is used. The model keeps the
derates of its constraints, so the level above must not derate the model's
cell again. The top's constraints currently derate every cell, the
partition included, which makes the top's timing of the partition's paths
about 5% pessimistic. Path exceptions given with ``-to`` or ``-through``
are left out of a model, which can only make it tighter. In the top's
constraints these are the bounds on the MBIST crossings between ``tck`` and
``clk``.

Some arcs of the current models, with an ideal clock edge at the pin, zero
port delays and 5 fF on each output (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``hacc_top`` ``clk`` to ``cand_valid``, late
     - 862.3
     - 642.8
     - 520.3
   * - ``hacc_top`` ``clk`` to ``cand_valid``, early
     - 634.5
     - 453.4
     - 351.4
   * - ``hacc_top`` ``post_valid`` setup
     - 155.1
     - 84.5
     - 48.4
   * - ``hacc_top`` ``post_valid`` hold
     - 196.6
     - 160.0
     - 138.6
   * - ``hacc_slice`` ``clk`` to ``req_ready``, late
     - 526.8
     - 370.0
     - 283.9
   * - ``hacc_slice`` ``clk`` to ``req_ready``, early
     - 327.5
     - 227.1
     - 170.2
   * - ``hacc_slice`` ``req_valid`` setup
     - 120.6
     - 79.9
     - 52.7
   * - ``hacc_slice`` ``req_valid`` hold
     - 50.4
     - 40.5
     - 36.5

Corners and parasitics
----------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Nominal voltage and temperature
   * - slow
     - ASAP7 SS
     - 0.63 V, 100 C
   * - typical
     - ASAP7 TT
     - 0.70 V, 25 C
   * - fast
     - ASAP7 FF
     - 0.77 V, 0 C

The partition uses cells of all three thresholds (LVT, RVT and SLVT), the
top LVT and RVT only. The memories have one typical view, read at every
corner.

The parasitics are extracted with the RC rules of the ASAP7 platform. The
platform has one set of rules, so the three SPEF files of a level hold the
same values, and they can differ only in the numbering of internal nodes.
A SPEF covers the nets of its own level. For flat timing of the top, each
partition instance (``u_slice0`` to ``u_slice3``) takes the partition's
netlist and SPEF under its instance path.

Checking the views
------------------

``make handoff-check`` reads the views back and stops at the first step
that fails. It checks the following for each level:

- every model reads, has the level's cell with the same pins and directions
  as the abstract, and its clock-to-output times fall from slow to typical
  to fast,
- both netlists link against the kit's cell abstracts and the abstracts of
  the blocks inside, and their ports match the abstract,
- every mode SDC reads at every corner on the netlist and that corner's
  SPEF, opens no file outside the folder and names no unknown object, and
  every driven net with loads has parasitics,
- with it every port has the worst setup and hold slack that the source
  constraints give with the sign-off procedures, to within 0.003 ps,
- the GDS has the level as its only top cell, the outline of the abstract,
  and every block placed the expected number of times,
- the checksums in the manifest match the files,
- the pin order matches the abstract pin by pin, and the floorplan's pin
  script in edge, layer and order.

``make handoff-check-negative`` runs these checks on a damaged copy of the
partition's folder and passes only when each of them fails.

Known limits
------------

- The register files and the spill RAMs have a typical Liberty view only,
  which every corner reads with a 10% derate. Timing through them, the
  power and the IR drop are therefore estimates, and the power takes the
  specification's 1.5 mW a register file and 0.8 mW a spill RAM.
- The bump pad is taken as 16 um wide until the package drawing gives it.
  The IR drop rests on it, because each bump feeds the M9 straps under its
  pad.
- Equivalence of the netlists with the RTL is proved with ``scan_en``,
  ``test_mode`` and ``scan_in`` at 0, so it covers functional mode only.
  Test mode rests on the scan, capture, MBIST and TAP simulations of the
  final netlists.
