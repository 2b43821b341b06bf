Integration
===========

The block is delivered as two hardened levels. ``hacc_top`` is the one that
goes into the chip, and it holds four copies of the partition
``hacc_slice`` as blocks. Each level has its own set of views, written from
its final routed database by ``make handoff`` into ``build/handoff/hacc_slice``
and ``build/handoff/hacc_top``. Anyone who times or checks the top flat needs
the partition's folder as well, because the top's netlist and SPEF stop at
the partition's pins.

Views
-----

Each folder holds the files below, named after its level.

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
       alone), with the partitions
       and the kit's memories as instances of their cells
   * - ``<level>_physical.v``
     - the same netlist with taps, fill and decaps
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the level's own nets
   * - ``<level>_<mode>_<corner>.sdc``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner, which read on their own. A mode with the same figures at
       every corner has one file, ``<level>_<mode>.sdc``.
   * - ``<level>_pins.txt``
     - pin order from the final database, with each signal pin's direction,
       edge, position along the edge, layer and centre
   * - ``MANIFEST.txt``
     - checkout and database that the views come from, and the SHA-256 of
       every file

The register files of the partition and the spill RAMs of the top are the
kit's example memories. They have an abstract and a typical Liberty view but
no layout, so they appear in the GDS as empty cells.

Outline, pins and supplies
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Layers used
   * - ``hacc_slice``
     - 44.28 x 142.02
     - 287 on M5, fabric ports, ``clk`` and ``rst_n`` on the north edge,
       ``test_mode``, ``scan_en`` and the chains on the south edge
     - ``VDD`` and ``VSS`` straps on M5
     - M1 to M5
   * - ``hacc_top``
     - 521.172 x 208.44
     - 1,694. Fabric ports, ``clk`` and ``rst_n`` on the north edge on M5,
       ``feat_in`` on the west edge and ``feat_out`` on the east edge on M4,
       test ports and the TAP on the south edge on M5
     - ``VDD`` and ``VSS`` straps on M9
     - M1 to M9, with M8 and M9 for the grid alone

The order of the pins along each edge is the one fixed at the floorplan, and
their functions are given in Interface, sections Top-level ports and
Partition ports. ``<level>_pins.txt`` lists them pin by pin. Positions count
from the west end of the north and south edges and from the south end of the
west and east edges, and centres are in um from the outline's lower left
corner. The partition's abstract blocks M1 to M5 over its whole
outline, so the top routes across it on M6 and M7, and its M6 supply
straps meet the partition's M5 straps through vias placed over them.

Clocks and modes
----------------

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
``func``. At the slow corner the clock reaches the reference 176.870 ps
(early) to 212.880 ps (late) after the edge, so ``hacc_slice_func_slow.sdc``
gives them ``-max 812.880`` and ``-min 176.870``.

Two cases need more, and both occur at the top in ``shift`` and
``capture``. Delays on a generated clock (the scan phases) are given with
``-source_latency_included``. Their output delays also take in the spread of
the clock's source latency, because OpenSTA credits that spread back as
reconvergence pessimism, so a timer that does not is pessimistic by it (37 to
62 ps at the slow corner). A ``set_max_delay -ignore_clock_latency`` leaves
the reference's latency out of a port delay, so each such path to an output
(``rst_n`` to ``cand_valid`` and ``post_ready``) gets a bound of its own at
the end of the file.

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
     - ``clk`` (10 ns, the partition's shift phase)
   * - ``capture``
     - 1, 0
     - as in ``shift``
     - as in ``shift``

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

Some arcs of the current models, with zero port delays and 5 fF on each
output (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``hacc_top`` ``clk`` to ``cand_valid``, late
     - 746.6
     - 542.8
     - 426.7
   * - ``hacc_top`` ``clk`` to ``cand_valid``, early
     - 581.2
     - 418.7
     - 324.4
   * - ``hacc_top`` ``post_valid`` setup
     - 222.2
     - 129.1
     - 79.7
   * - ``hacc_top`` ``post_valid`` hold
     - 196.1
     - 156.1
     - 135.4
   * - ``hacc_slice`` ``clk`` to ``req_ready``, late
     - 616.6
     - 417.5
     - 308.5
   * - ``hacc_slice`` ``clk`` to ``req_ready``, early
     - 392.0
     - 267.5
     - 196.8
   * - ``hacc_slice`` ``req_valid`` setup
     - 85.2
     - 52.4
     - 30.2
   * - ``hacc_slice`` ``req_valid`` hold
     - 98.5
     - 73.1
     - 59.3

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
  script (``flow/hacc_slice/pin_order.tcl`` or ``flow/hacc_top/pin_order.cfg``)
  in edge, layer and order.

``make handoff-check-negative`` runs these checks on a damaged copy of the
partition's folder and passes only when each of them fails.
