r32: sign-off of revision C at both grades, recorded
====================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at commit ``0319249``,
55.7 minutes. It builds the layout once at 800 ps (the final DEF of run
r31, sha256 ``d0d4ba3fbe4f9b8e...``) and signs it off at both grades, each
with the sign-off command, the own checks and their bad inputs at the
grade's period, then the final floorplan check and ``make macro-power``
with its bad input. ``--record`` renewed both configurations' rows of
``runs/signoff.csv``: release 1.4's rows of ``witherite_psm`` gave way to
revision C's, and ``witherite_psm-1250`` has rows for the first time.

Results
-------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed
   own checks passed
   every own check fails on its bad input
   SIGNOFF PASS witherite_psm-1250: 28 passed
   own checks passed
   every own check fails on its bad input
   check_floorplan: 0 faults
   macro_power: PASS; its bad input (one matcher SRAM at 1.5 mW) fails
   every sign-off step passed at both grades

.. list-table:: The one layout at its two grades (figures of runs/signoff.csv and the own checks)
   :header-rows: 1

   * - Figure
     - 1.125 GHz (``witherite_psm``)
     - 1.25 GHz (``witherite_psm-1250``)
   * - Setup at SS; hold, worst of SS and FF
     - +167.7; +7.7 ps
     - +78.9; +7.7 ps
   * - Standard-cell power, sign-off; own check full, half, idle
     - 10.516; 10.491, 6.021, 0.653 mW
     - 11.671; 11.644, 6.682, 0.723 mW
   * - Power of the drop analysis, macros included
     - 44.88 mW
     - 48.41 mW
   * - Throughput; ratio; latency
     - 36 dimensions/ns; 1.000; 13 cycles
     - 40 dimensions/ns; 1.000 of 1.25 x 32; 13 cycles
   * - Cells after synthesis; cell area; wire length
     - 18,545; 3,903.65 um2; 180,293 um
     - the same
   * - Timed endpoints; excepted endpoints; exceptions
     - 25,123; 30; 4
     - the same

Against release 1.4's recorded figures (run r28, base): setup +74.9 ps to
+167.7 ps at 1.125 GHz, hold at FF +10.3 ps to +7.7 ps, standard-cell power
10.542 mW to 10.516 mW, cells after synthesis 18,090 to 18,545.

Nothing failed. Nothing is pending.

The run's console log and its report folders were in the build folder,
which went with the machine that ran it; only ``runs/signoff.csv`` and the
figures above, read from the log before then, remain. Run r33 rebuilt the
same layout and ran the own checks, the hand-off and the abstract
comparison again, and the release run's record gives the sign-off's report
excerpts.
