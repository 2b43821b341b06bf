Transition on the nets built on purpose
=======================================

The top's strip repeaters, through-bus launch inverters and channel
repeaters, the ``scan_en`` tree and the phase feed are placed by the layout
scripts and marked dont-touch, with their nets, so that the routed repair
leaves them alone. The repair holds every other input to 90% of the
library's 320 ps limit (288 ps). ``make kept-slew`` holds these nets to the
same aim: it lists every input on every dont-touch net of the routed top
with its driver, its cell and its transition at SS on the extracted wires,
and fails above 288 ps (``build/final_checks/kept/kept_slew_slow.txt``, one
line an input, worst first). ``make kept-slew-negative`` runs it against an
aim of 150 ps, where it must fail, and it does.

Release 1.3 (commit e381e96, its release build, checked after the release
with the same script) had 24 inputs above the aim, all behind the
partitions' drain and spill pins. The routed repair's own report had
counted 21 between 288 and 318 ps. Each partition pin drives its first
strip repeater from inside the partition, more weakly than a repeater, and
that first hop ran 90 um along the strip plus 13 to 27 um down from the
pin. Release 1.3.1 ends the first hop from a partition pin at 60 um,
counted across and along, and keeps 90 um between repeaters elsewhere
(1,465 strip repeaters, was 1,236).

.. list-table:: Inputs on dont-touch nets at SS, by kind of net
   :header-rows: 1

   * - Kind
     - Inputs
     - Release 1.3, worst
     - above 288 ps
     - Release 1.3.1, worst
     - above 288 ps
   * - strip, partition streams and spill banks
     - 2,203 / 2,432
     - 323.8 ps
     - 24
     - 231.4 ps
     - 0
   * - strip, slot words and targets
     - 1,634
     - 233.1 ps
     - 0
     - 191.9 ps
     - 0
   * - through-bus launch inverters
     - 544
     - 182.5 ps
     - 0
     - 183.1 ps
     - 0
   * - through-bus channel repeaters
     - 1,632
     - 164.4 ps
     - 0
     - 168.2 ps
     - 0
   * - ``scan_en`` tree
     - 6,619
     - 76.4 ps
     - 0
     - 86.7 ps
     - 0
   * - phase feed
     - 1 / 0
     - 14.5 ps
     - 0
     - (no copies of the clock mux)
     -

Worst inputs of release 1.3 (kind, driver, load, ps)::

  stream  u_slice0/drain_data[92]      stream_repeater_130/A               323.8
  stream  u_slice0/drain_data[123]     stream_repeater_38/A                320.7
  stream  u_slice0/drain_data[107]     stream_repeater_20/A                311.2
  stream  u_slice0/drain_data[87]      stream_repeater_124/A               307.5
  stream  u_slice0/drain_data[74]      stream_repeater_110/A               307.3
  stream  u_slice0/drain_data[124]     stream_repeater_39/A                306.9
  stream  u_slice3/spill_id[16]        u_spill/_1625_/B2                   305.9
  stream  u_slice3/spill_id[16]        stream_repeater_325/A               305.0
  stream  u_slice0/drain_data[106]     stream_repeater_19/A                302.2
  stream  u_slice0/drain_data[112]     stream_repeater_26/A                301.6
  stream  u_slice0/drain_data[103]     stream_repeater_16/A                301.1
  stream  u_slice0/drain_data[110]     stream_repeater_24/A                300.1

Worst inputs of release 1.3.1::

  stream  u_spill/_1015_/Y             stream_repeater_585/A               231.4
  stream  u_slice3/drain_data[116]     stream_repeater_403/A               191.9
  slot    slot_repeater_1076/Y         u_crossbar/u_queue2/gen_source\[1\].slot_word_q\[2\]$_DFF_P_/D  191.9
  stream  u_slice0/drain_data[115]     stream_repeater_32/A                190.0
  stream  u_slice0/drain_data[112]     stream_repeater_29/A                189.8
  stream  u_slice0/drain_data[107]     stream_repeater_22/A                187.9
  slot    slot_repeater_1076/Y         slot_repeater_1077/A                187.0
  slot    slot_repeater_1080/Y         u_crossbar/u_queue2/gen_source\[1\].slot_word_q\[31\]$_DFF_P_/D  185.8
  stream  u_slice0/drain_data[103]     stream_repeater_17/A                183.7
  stream  u_spill/_1173_/Y             stream_repeater_724/A               183.6
  launch  feat_launch_277/Y            feat_repeater_277_1/A               183.1
  slot    slot_repeater_1080/Y         slot_repeater_1081/A                182.2

The release 1.3.1 figures are from the layout of commit d4571ea built in a
working tree (the same DEF, by checksum, as a rebuild from that commit's
files). The release run repeats the check as part of ``make signoff``.
The ``scan_en`` leaves drive at most 64 loads each and the worst of them
sees 86.7 ps, so none was resized.
