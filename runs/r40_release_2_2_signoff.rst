r40: release 2.2 recorded, three revisions at both grades
=========================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` on commit ``0c881cf``, 8 threads,
79.2 minutes, in the build of run r39. It synthesized the two-port set
(the same netlist as release 2.1's) and rebuilt revisions C and D from the
floorplan on, since the flow's settings and macro scripts had changed, and
found revision E's stages up to date. Then for revision C, D and E in turn:
the sign-off command at both grades, the own checks and their bad inputs
at each grade's period, the floorplan check of the final DEF, for revision
E ``make drop-1p``, the unit bench of the systematic buffer and its bad
input, and ``make macro-power`` with its bad input; last, ``make
released-def`` with its bad input for revisions C and D. ``--record`` wrote
the rows of the six configurations into ``runs/signoff.csv``.

On the same build, after the fix below: ``make drop-1p
LAYOUT_REVISION=E``, ``make macro-power`` and its bad input for revision
E, ``make handoff`` (three revisions), ``make handoff-check-bad`` for each,
``make compare-abstract ABSTRACT_REF=af74f91`` and its bad inputs, ``make
compare-revisions`` and its bad inputs, and ``make compare-abstract
LAYOUT_REVISION=E`` with its bad input.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision C: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-compact-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision D: every sign-off step passed at both grades
   SIGNOFF OPEN witherite_psm-1p (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN witherite_psm-1p-1250 (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL witherite_psm-1p-drop-1125 (not signed off): 0 passed; failed: power, ir; ...
   revision E: sign-off steps failed: drop-1p
   PASS  build/flow/final/witherite_psm.def equals release 2.0's final DEF (sha256 d0d4ba3fbe4f9b8e...)
   PASS  build/flow_d/final/witherite_psm.def equals release 2.1's final DEF (sha256 12838de7fcc3100c...)

Revisions C and D passed every step, and their final DEFs are still those
of releases 2.0 and 2.1. Revision E's sign-off passed 25 checks at each
grade and left power, IR and the standard-cell power goal open, as
``signoff/pending`` lists them: the locked limits' power for
``fakeregfile_128x64`` stops the power run on a layout without that macro.
Its own checks and their bad inputs passed at both grades, its final
floorplan check found no fault, the unit bench passed on both memory sets
and the single-port assertion failed on the late reader.

``make drop-1p`` failed in this run for a reason of its own:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 161 s
           fail pending/*: nothing fails under the pending row witherite_psm-1p*:power: remove the row

The stand-in configurations were named ``witherite_psm-1p-drop-1125`` and
``-1250``, which the pending rows' pattern ``witherite_psm-1p*`` also
matches, and nothing failed under the rows there. They were renamed
``witherite_psm-drop-1p-<grade>``, outside the pattern, and no longer take
``SIGNOFF_FLAGS``, which had also recorded them in ``runs/signoff.csv``
(those two rows were removed). ``make drop-1p LAYOUT_REVISION=E`` then
passed on the same build, and ``make macro-power`` read its 1.25 GHz run.

.. code-block:: text

   SIGNOFF PARTIAL witherite_psm-drop-1p-1125 (not signed off): 2 passed; not run: lock, design, ...
   SIGNOFF PARTIAL witherite_psm-drop-1p-1250 (not signed off): 2 passed; not run: lock, design, ...
   macro_power: PASS 8 macros analysed at their grade's power or above

Report excerpts
---------------

``witherite_psm`` (revision C, 1.125 GHz) and ``witherite_psm-1250``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_throughput_gdps=36 bench_frame_latency_cycles=13 die_area_um2=12996 cell_area_um2=3903.6
     wire_length_um=1.8029e+05 power_mw=44.875 period_ns=0.88889 setup_slack_ns=0.16775 hold_slack_ns=0.007715
   drop/VDD 0.78271 % (at most 3), 5.48 mV at clkbuf_0_g_matcher_2__u_matcher_u_ram__001_ (61.776, 99.09)
   PASS  goals        9 of 9 items passed
   figures: bench_throughput_gdps=40 power_mw=48.405 period_ns=0.8 setup_slack_ns=0.078857 hold_slack_ns=0.007715
   drop/VDD 0.86857 % (at most 3), 6.08 mV at clkbuf_0_g_matcher_2__u_matcher_u_ram__001_ (61.776, 99.09)

``witherite_psm-compact`` (revision D, 1.125 GHz) and
``witherite_psm-compact-1250``:

.. code-block:: text

   PASS  goals        7 of 7 items passed
   figures: die_area_um2=11046 cell_area_um2=3915.8 wire_length_um=1.6843e+05 power_mw=44.842
     setup_slack_ns=0.17423 hold_slack_ns=0.006309
   drop/VDD 1.2933 % (at most 3), 9.05 mV at clkbuf_leaf_0_clk (59.778, 39.15)
   PASS  goals        10 of 10 items passed
   figures: power_mw=48.368 period_ns=0.8 setup_slack_ns=0.085339 hold_slack_ns=0.006309
   drop/VDD 1.4354 % (at most 3), 10 mV at clkbuf_leaf_0_clk (59.778, 39.15)

``witherite_psm-1p`` (revision E, 1.125 GHz) and ``witherite_psm-1p-1250``,
with ``make drop-1p``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  goals        5 of 6 items passed
   figures: bench_throughput_gdps=36 bench_frame_latency_cycles=13 synth_cells=18743 die_area_um2=12996
     cell_area_um2=3914 wire_length_um=1.8402e+05 period_ns=0.88889 setup_slack_ns=0.13596 hold_slack_ns=0.0073
   OPEN  goals        8 of 9 items passed
   figures: bench_throughput_gdps=40 period_ns=0.8 setup_slack_ns=0.047067 hold_slack_ns=0.0073
   witherite_psm-drop-1p-1125  power_mw=45.246 macro_power_mw=34.785
     drop/VSS 0.84986 % (at most 3), 5.95 mV at clkbuf_0_u_parity__1058_ (89.64, 23.22)
   witherite_psm-drop-1p-1250  power_mw=48.695 macro_power_mw=37.083
     drop/VSS 0.94329 % (at most 3), 6.6 mV at clkbuf_0_u_parity__1058_ (89.64, 23.22)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (1.125 GHz; 1.25 GHz)
     - Revision C
     - Revision D
     - Revision E
   * - setup at SS
     - +167.7; +78.9 ps
     - +174.2; +85.3 ps
     - +136.0; +47.1 ps
   * - hold at SS, FF
     - +25.8, +7.7 ps
     - +24.6, +6.3 ps
     - +35.8, +7.3 ps
   * - standard-cell power at full load
     - 10.516; 11.671 mW
     - 10.473; 11.623 mW
     - 10.462; 11.611 mW (stand-in)
   * - own power check; idle, half
     - 10.491; 11.644 mW; 6.2%, 57.4%
     - 10.449; 11.597 mW; 4.8%, 56.6%
     - 10.428; 11.574 mW; 5.2%, 57.1%
   * - IR drop, worst rail
     - 0.78%; 0.87%
     - 1.29%; 1.44%
     - 0.85%; 0.94% (stand-in)
   * - slowest ``sym_data`` arc at SS
     - 361.9 ps
     - 387.6 ps
     - 377.0 ps
   * - cells; wire; vias
     - 22,966; 180,293 um; 246,954
     - 23,084; 168,431 um; 243,369
     - 23,046; 184,017 um; 247,715

Revision E's setup slack is 31.8 ps below revision C's at both grades. Its
worst group at 800 ps is the parity hold register to the mapper's sign
registers (+34.2 ps on the flow's extraction). The mapper has 17.0 um in
front of the bank columns, against 20.0 um in front of revision C's
buffers, and the parity hold registers reach it across the channel.

Hand-off and abstracts
----------------------

``make handoff`` read back the views of all three revisions, and each
failed on its four bad inputs and its port arcs on a late model. The
slowest arcs at SS are ``sym_data[32]`` 361.9 ps (C), ``sym_data[194]``
387.6 ps (D) and ``sym_data[41]`` 377.0 ps (E), with ``s_axis_tready`` at
348.1, 349.5 and 366.6 ps against 373 ps at 800 ps.

.. code-block:: text

   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both,
     and every metal and via obstruction of the first abstract kept (15 and 15 obstruction shapes)
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same order along
     each edge (west 130, east 257, north 152), size 127.332 BY 102.06 and 117.558 BY 93.96
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both;
     obstructions listed above (15 and 15 obstruction shapes)
   compare_abstracts fails on revision E with a pin moved by 0.144 um:
     pin clk: shapes differ

The first line compares revision C with release 1.4 (``af74f91``), the
second revision D's pins with revision C's, the third revision E's
abstract with revision C's in full. Both abstracts obstruct every layer
over the whole outline, so no obstruction differs.

Not run
-------

The release bars (``--release``) ran in the release run, r41.
