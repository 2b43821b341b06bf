Top on the outline of 2.5:1 around the new partition
=====================================================

With the partition at 73.872 x 85.59 um, the four partitions and three
channels of 11.952 um span 331.3 um. The north strip keeps its 54 um, set
by the 1,100 to 1,350 east-west wires at every cut near the middle, and
the south strip its 8.1 um, so the die is 152.01 um tall and, at 2.5:1,
380.052 um wide (57,772 um2, against 108,633 um2 before). Each side column
is 22.194 um and holds one stage of the through-bus in a fence of 8.1 um.
The spill banks stand at the ends of the north strip. The bumps come to
24 (eight columns centred on the die, three rows from 25 um), with the M8
and M9 straps on their rows and columns.

Timing of the longer row
------------------------

Every trial below is the top's global route after the tree, slow corner,
func mode, on the partition of the routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - What limited it
   * - new outline, synthesis as before
     - -149
     - -4,956
     - drain, ingress, configuration
     - the drain merge's 31-bit score compare built as a ripple of 25
       gates, behind 110 um of wire from the outer partitions
   * - ``scan_en`` untimed in the flow constraints
     - -139
     - -4,135
     - 82
     - as above
   * - second synthesis with the floorplan of the first
     - -105
     - -733
     - 16, all in the drain merge
     - the compare still a ripple of a dozen gates; the estimate saw
       about 100 ps from a partition's drain pin through the merge's slice
       multiplexer, global route 250 ps
   * - partitions' output delays counted 30% late in synthesis
     - -180
     - -6,278
     - 124
     - the compare as before; a spill bank hung on a buffer 423 um away
       (below)
   * - 70% late, and the spill banks' branch point found over the whole
       tree
     - -91
     - -876
     - 49
     - drain and ingress
   * - paths from the drain pins given 250 ps less in synthesis, clock
       gates copied by the tree builder
     - +24.6
     - 0
     - 0
     - hold at global route, -24.7 ps at SS before its repair; 128 V6
       faults after detailed routing
   * - M7 at 1/32 of the partition pitch (below)
     - -2.7
     - -3.7
     - 2 in the flow's report, none with the constraints read again
     - detailed routing clean

The first attempts at the spill banks' early branch counted tree levels
from the domain's clock mux through buffers alone. The tree builder copies
the mux and hangs subtrees on the copies, and clock gates are sequential
cells to the database, so the count saw 1,411 of 5,604 registers, and one
bank was hung on a buffer 423 um away. That buffer's subtree came up to
120 ps late. The count now runs from the clock port through every cell of
the tree and takes only ungated buffers as branch points.

Sign-off of the next routed layout failed ``constrained`` in shift and
capture: 3,711 register clock pins had no clock. On the wider die the tree
builder had copied each domain's clock mux once, near its loads, and the
test modes' phase clocks are defined on the phase pins of the muxes
themselves, so the registers behind a copy saw no phase. With copies
barred, the gated registers of the crossbar came up to 230 ps after the
registers that feed them, and setup at global route fell to -142 ps. The
copies stay, and the test modes' constraints create each phase on the
copies' phase pins as well. A copy takes its phase over repair buffers of
its own, so registers behind two copies of one mux see the phase up to
50 ps apart: flat timing found hold in shift 44 ps short at SS. The flow
therefore repairs hold once more after global routing with the shift
mode's constraints (1,151 more hold buffers, from -35.8 ps to +7.3 ps in
that pass).

Detailed routing of the first complete layout ended with 128 cut spacing
faults on V6, all at the west edge of ``u_slice1``. A VSS strap of M7 (pitch
2.7 um) stood centred on that edge, and the core's grid and the partition's
grid both put vias on it. M7 now repeats 32 times over the partition pitch
(2.682 um), with every partition's west edge midway between a VDD and a
VSS strap and every east edge 0.55 um from the nearest strap. The next
layout routed clean.

The flow's constraints and ``scan_en``
--------------------------------------

The same netlist was laid out twice, once with ``scan_en`` timed against
``clk`` (400 ps outside, as before) and once untimed, as in every mode.
The two layouts also differ in the M7 pitch, which changes no placement
step.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en`` timed
     - untimed
   * - setup endpoints failing at placement
     - 8,624
     - 3,035
   * - buffers of the electrical repair at placement
     - 22,018 in 5,441 nets
     - 15,801 in 4,648 nets
   * - buffers of the setup repair (placement, tree)
     - 1,558 + 219 + 33
     - 1,321 + 155
   * - hold buffers (tree, two passes; global route)
     - 1,648 + 2,395 + 2,023
     - 49 + 2,843 + 940
   * - WNS at global route (ps)
     - -21.7
     - -2.7

Shift phases
------------

Each of phases 1 to 4 passes three delay cells in front of its
partition's clock mux (about 75 ps each at SS), so that all four come
later together: phase 0 runs through the top's tree of 5,600 registers,
the others through the partitions' shorter trees, and the gap from phase 0
to phase 1 had been the smallest (1.53 ns at SS on the earlier outline).

The project's flat timing, whose timer credits no reconvergence through a
generated clock's source, then found hold in shift 25.7 ps short at SS
between registers behind the top's clock mux and its copy. Sign-off timed
the same path at +34.1 ps: 73.7 ps of its clock path were common to launch
and capture (the phase generator in the south strip, about 400 ps of
repair buffers across the die, and the mux's select buffer), and sign-off
credits their derates as reconvergence pessimism, where the flat timing
credited 11.9 ps. Three attempts to close the difference failed:

- The phase generator was moved to the north strip, under the clk port,
  so that little of a phase's path would be common before the muxes. The
  top's second synthesis then built the postings' path through the hash to
  the ingress for a floorplan that had changed, and setup at global route
  fell to -327 ps (TNS -17,873 ps). The move was taken back.
- The flat timing was run in OpenSTA and in OpenROAD, whose reconvergence
  credit is sign-off's. Read from the hand-off netlists, neither carried
  the phase clocks past the clock muxes to the registers (8,115 pins
  unclocked), so neither gives a figure.
- The hold pass after global routing with the phases beside clk, in the
  router's own timer, left -43.5 ps at global route on these paths, since
  the same timer gives the same pessimism.

The miss stays open in the project's flat timing, at -25.7 ps in shift at
SS, with sign-off's hold in every mode and corner passing. (Closed in
release 1.1 by creating the phases where they are generated:
runs/phase_clocks.rst.)
