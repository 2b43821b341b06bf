Hold on post_data at FF in two timers
=====================================

Release 1.2 of ``hacc_top`` holds four hardened copies of ``hacc_slice``.
Our flat timing (``make flat-timing``) read +0.3 ps of hold in func at FF,
from ``post_data[165]`` into ``u_ingress/slot_q[141]``. Sign-off read
+5.6 ps on the same path, and that is its worst hold slack over all paths
(``hold_slack_ns`` 0.005622). Both timers had the same layouts and the
same constraints. The difference comes from the register that the input
delay counts from, whose clock arrives 6.5 ps earlier in the flat session.
The flat timing counted from the wrong register, and it now counts from the
same one as sign-off.

What was run
------------

The flat session was repeated as ``make flat-timing`` builds it. It read the
release's hand-off netlists and FF SPEF files of both levels, with each
partition's wires under its instance. It printed the worst path with slew,
capacitance and input pins to four digits, and the clock arrival at every
register. A second flat session read the SPEF files that sign-off extracted
for both levels instead, so that both timers timed the same netlist, wires
and constraints. Sign-off's own timing script for func at FF was run on a
copy in a scratch folder, unchanged up to the point where the constraints
and wires are read. Its fact tables were replaced by the same path
reports. That session reads the final database with the partitions as
their FF views. A run of that script with the hand-off SPEF was not used,
because the names of that file do not match the database's nets in that
session (STA-1650 on thousands of nets).

Cause
-----

The constraints count every port budget from the clock arrival at one
register, the one nearest the mean arrival of the tree, which sign-off's
SDC procedure picks once the tree is built. Sign-off sees the partitions as
views, so it averages over the top's own 5,602 registers (221.7 ps midway
between early and late at FF). The same procedure in the flat session
averaged over 8,112 registers. These included the partitions' 2,508
registers, which the tree clocks 27 ps earlier at FF (15 ps at SS), and the
two spill banks' clock pins, which count as registers when no LEF is read.
Their mean was 212.5 ps, and the register picked,
``u_test/u_rst_sync_slice3/meta_q``, sees its early edge at 198.7 ps. Sign-off
picked ``u_feat_pipe/east_q[61]`` at 205.3 ps. Every input was launched
6.5 ps earlier in the flat session, so input hold read 6.5 ps short. Input
setup and output hold read long, and output setup short.

The flat figure was the wrong one. Sign-off's help on hardened blocks (section
"levels") says that a top's clock figures count only its own registers, and the
hand-off constraints that chip integration receives are written the same
way. They give ``post_data`` ``-min 204.312`` at FF, counted from
``u_crossbar/u_queue1/gen_entry[0].word_q[46]`` (Integration, section
"Constraints"). The flat session had timed a budget 5.6 ps tighter than the
one delivered. Sign-off is not optimistic on this path.

The worst path in each session
------------------------------

Times in ps along ``post_data[165]`` to ``u_ingress/slot_q[141]/D``, hold in
func at FF. "Before" is the released script, "after" the fixed one.

.. list-table::
   :header-rows: 1

   * - Item
     - Flat before, hand-off SPEF
     - Flat before, sign-off SPEF
     - Sign-off
     - Flat after, sign-off SPEF
     - Flat after, hand-off SPEF
   * - reference register
     - ``u_rst_sync_slice3/meta_q``
     - ``u_rst_sync_slice3/sync_q``
     - ``u_feat_pipe/east_q[61]``
     - ``u_queue1/gen_entry[6].word_q[27]``
     - ``u_queue1/gen_entry[0].word_q[46]``
   * - its early clock arrival
     - 198.75
     - 199.17
     - 205.28
     - 205.25
     - 204.36
   * - port drive and wire
     - 0.77
     - 0.76
     - 0.76
     - 0.76
     - 0.77
   * - ``input14750`` and wire
     - 24.94
     - 24.50
     - 24.49
     - 24.50
     - 24.94
   * - ``hold32952`` and wire
     - 29.17
     - 28.83
     - 28.82
     - 28.83
     - 29.17
   * - data arrival
     - 253.62
     - 253.26
     - 259.35
     - 259.34
     - 259.24
   * - capture clock at ``slot_q[141]``
     - 236.49
     - 237.00
     - 237.15
     - 237.00
     - 236.49
   * - library hold time
     - 6.81
     - 6.54
     - 6.57
     - 6.54
     - 6.81
   * - slack
     - +0.32
     - -0.27
     - +5.62
     - +5.80
     - +5.94

The released flat report shows the launch and the slack in ps::

                   6.2    0.1  198.7 ^ u_test/u_rst_sync_slice3/meta_q$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
                          0.0  198.7 v input external delay
                                 0.3   slack (MET)

Sign-off's report of the same path shows them in ns::

                      0.0186    0.0007    0.2053 ^ u_feat_pipe/east_q[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2053 v input external delay
                                          0.0056   slack (MET)

Clock uncertainty (10 ps) and reconvergence pessimism (0) are the same in
all five sessions, and so are the derates (0.95 and 1.05), the input delay
(``-min 0``) and the driving cell (``BUFx4_ASAP7_75t_R``, 6.8 ps of slew at
the port). Both read the kit's FF Liberty. Sign-off's copies of the
sequential files drop the ``when`` conditions of the clock gate's arcs,
which changes nothing here because the gate's enable is free in func.
Sign-off times the nets on the top's ports as lumped loads, so its port
drive delays are larger and their wire delays zero. On ``clk`` that is
12.63 ps of drive against 6.81 ps of drive and 5.82 ps of wire, the same
sum. The partitions' clock pins as view pin capacitances, against their
real wires in the flat session, move the capture clock by 0.16 ps. The
hand-off SPEF, which lacks the via resistances that sign-off sets, moves
this path by 0.6 ps.

Fix
---

While the constraints are read, the flat session now gives each port
delay with a reference register the register nearest the mean arrival of
the top's own registers. The rule is sign-off's, and it leaves out the
partitions' instances, the named macros and clock gates. The session log
names the register for each clock. In func at FF it picks
``u_crossbar/u_queue1/gen_entry[0].word_q[46]``, the register that the
hand-off constraints name. In shift mode it picks the same registers as
sign-off for the partitions' phases. The phase-spread report reads the same
constraints and now gets the macro names too.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Before, setup / hold (ps)
     - After, setup / hold (ps)
     - Sign-off, setup / hold (ps)
   * - func
     - SS
     - +30.4 / +16.1
     - +28.3 / +16.1
     - +33.9 / +16.0
   * - func
     - FF
     - +344.8 / +0.3
     - +359.6 / +5.9
     - +384.3 / +5.6
   * - shift, capture
     - SS
     - +136.0 / +16.1
     - +136.0 / +16.1
     - +140.9 / +16.0
   * - shift, capture
     - FF
     - +406.4 / +7.2
     - +406.4 / +7.2
     - +408.8 / +6.8

All six sessions pass. ``make flat-timing-negative`` still fails each
damaged input as it must. It reads -721.7 ps of setup and -373.9 ps of hold
with the tight clock, "a name in them matches nothing" with the extra port,
13 unclocked pins without ``scan_clk``, and a missing partition SPEF.

Output ports
------------

The two timers also differ on output delays that count from a reference
register, and this was not changed. Sign-off takes that register's late
arrival for setup and its early one for hold, with no reconvergence credit.
The flat session takes the early arrival for setup and the late one for
hold, less 12.0 ps of credit for the shared part of the tree. With the same
wires at FF, ``scan_out[5]`` reads +384.3 ps of setup in sign-off against
+363.6 ps flat, and ``cand_data[29]`` reads +57.1 ps of hold against
+36.5 ps. On outputs sign-off's view is the kinder one by about 21 ps, and
the flat figure is the safer. The hand-off constraints use the same edges
as sign-off (``post_ready`` ``-max 262.717``, that is 500 ps less the late
arrival), so integration will time the kinder figure.

Not checked
-----------

The working build has no hand-off folder, so the make targets ran with the
``FINAL_*`` netlist and SPEF variables pointed at the release's hand-off
files. The typical corner was not compared, since the flat check has none.
The shift and capture paths were not compared item by item. The remaining
func setup gap at SS was traced only in part. With sign-off's wires the
flat session reads +36.2 ps, and 2.75 ps of the gap to +33.9 ps is the
reference register, since the two means differ by 0.3 ps and pick registers
whose late arrivals differ. We did not find out whether the output-port
difference comes from the timer versions, and no other make target than
``flat-timing``, ``flat-timing-negative`` and ``phase-spread`` was rerun.
