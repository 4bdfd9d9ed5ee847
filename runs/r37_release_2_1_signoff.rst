r37: release 2.1 recorded, both revisions at both grades
========================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` on commit ``8de0657``, 8 threads,
67.7 minutes, in the build of runs r35 and r36. It built synthesis and both
layouts (every stage was up to date, so none ran again), then for revision C
and then revision D the sign-off command at both grades, the own checks and
their bad inputs at each grade's period, the floorplan check of the final
DEF and ``make macro-power`` with its bad input, and last ``make
revision-c-def`` with its bad input. ``--record`` wrote the rows of all
four configurations into ``runs/signoff.csv``. Later commits changed the
Makefile's floorplan faults and picture targets, which these steps do not
run.

On the same build: ``make handoff`` (both revisions), ``make
handoff-check-bad`` for each revision, ``make compare-abstract`` and
``make compare-abstract-bad`` against release 1.4 (``af74f91``), ``make
compare-revisions`` and ``make compare-revisions-bad``, 7.0 minutes in all.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision C: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-compact-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision D: every sign-off step passed at both grades
   PASS  build/flow/final/witherite_psm.def equals release 2.0's final DEF (sha256 d0d4ba3fbe4f9b8e...)
   every sign-off step passed for revisions C D at both grades

``record`` is not applicable in a recording run, since it writes the figures
that later runs are held to. ``antenna`` reads "the kit has no antenna
rules" in all four.

Report excerpts
---------------

``witherite_psm`` (revision C, 1.125 GHz):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_throughput_gdps=36 bench_frame_latency_cycles=13 die_area_um2=12996 cell_area_um2=3903.6
     wire_length_um=1.8029e+05 power_mw=44.875 period_ns=0.88889 setup_slack_ns=0.16775 hold_slack_ns=0.007715
   drop/VDD 0.78271 % (at most 3), 5.48 mV at clkbuf_0_g_matcher_2__u_matcher_u_ram__001_ (61.776, 99.09)

``witherite_psm-1250`` (revision C, 1.25 GHz):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_throughput_gdps=40 bench_frame_latency_cycles=13 die_area_um2=12996 cell_area_um2=3903.6
     wire_length_um=1.8029e+05 power_mw=48.405 period_ns=0.8 setup_slack_ns=0.078857 hold_slack_ns=0.007715
   drop/VDD 0.86857 % (at most 3), 6.08 mV at clkbuf_0_g_matcher_2__u_matcher_u_ram__001_ (61.776, 99.09)

``witherite_psm-compact`` (revision D, 1.125 GHz):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_throughput_gdps=36 bench_frame_latency_cycles=13 die_area_um2=11046 cell_area_um2=3915.8
     wire_length_um=1.6843e+05 power_mw=44.842 period_ns=0.88889 setup_slack_ns=0.17423 hold_slack_ns=0.006309
   drop/VDD 1.2933 % (at most 3), 9.05 mV at clkbuf_leaf_0_clk (59.778, 39.15)

``witherite_psm-compact-1250`` (revision D, 1.25 GHz):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        10 of 10 items passed
   figures: bench_throughput_gdps=40 bench_frame_latency_cycles=13 die_area_um2=11046 cell_area_um2=3915.8
     wire_length_um=1.6843e+05 power_mw=48.368 period_ns=0.8 setup_slack_ns=0.085339 hold_slack_ns=0.006309
   drop/VDD 1.4354 % (at most 3), 10 mV at clkbuf_leaf_0_clk (59.778, 39.15)

The die figure is rounded in the summary line. The report gives revision
D's die as 11,045.75 um2, against its goal of at most 11,046 and the locked
12,996.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - C, 1.125 GHz
     - C, 1.25 GHz
     - D, 1.125 GHz
     - D, 1.25 GHz
   * - setup at SS
     - +167.7 ps
     - +78.9 ps
     - +174.2 ps
     - +85.3 ps
   * - hold at SS, FF
     - +25.8, +7.7 ps
     - +25.8, +7.7 ps
     - +24.6, +6.3 ps
     - +24.6, +6.3 ps
   * - scan shift at 5 ns
     - +2,016 ps
     - +2,016 ps
     - +1,984 ps
     - +1,984 ps
   * - standard-cell power at full load, sign-off
     - 10.516 mW
     - 11.671 mW
     - 10.473 mW
     - 11.623 mW
   * - the same, own check; idle, half duty
     - 10.491 mW; 6.2%, 57.4%
     - 11.644 mW; 6.2%, 57.4%
     - 10.449 mW; 4.8%, 56.6%
     - 11.597 mW; 4.8%, 56.6%
   * - IR drop, worst rail (``VDD``)
     - 0.78%
     - 0.87%
     - 1.29%
     - 1.44%
   * - SRAM power in the drop analysis
     -
     - 5.22 to 5.29 mW; 6.62, 9.10 mW
     -
     - 5.23 to 5.30 mW; 6.62, 9.12 mW
   * - utilization, sign-off's figure
     - 58.9%
     - 58.9%
     - 69.4%
     - 69.4%
   * - cells; wire; vias
     - 22,966; 180,293 um; 246,954
     - the same
     - 23,084; 168,431 um; 243,369
     - the same
   * - slowest arcs at SS, ``sym_data``, ``sym_valid``, ``s_axis_tready``
     - 361.9, 329.9, 348.1 ps
     - the same
     - 387.6, 361.3, 349.5 ps
     - the same

Revision D's worst ``VDD`` drop lies at x 59.78 um, just east of the
keep-out, whose rows have no rails and whose grid starts at M6.

Hand-off and abstracts
----------------------

.. code-block:: text

   handoff: PASS 13 checks passed, 0 failed                      (revision C, build/handoff)
   ok    SS: sym_data[32] 361.9 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 348.1 ps, budget 373.0 ps at a period of 800 ps
   handoff: PASS 13 checks passed, 0 failed                      (revision D, build/handoff_d)
   ok    SS: sym_data[194] 387.6 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 349.5 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes
     equal in both, and every metal and via obstruction of the first abstract kept (15 and 15 obstruction shapes)
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same
     order along each edge (west 130, east 257, north 152), size 127.332 BY 102.06 and 117.558 BY 93.96

Every bad input of the hand-off, port-arc and abstract checks failed as
required, at both revisions. Revision C's figures equal those of release
2.0 (runs r32 to r34), since its final DEF is the same.
