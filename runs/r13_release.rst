r13: release run of release 1.1
===============================

The release run built commit ``43dea10`` from a fresh clone placed beside the
locked limits, with an empty ``build/`` folder and the default eight
threads, and with the sign-off's release bars (review finding R4-2). The
commits after it change only this record, the runs table, the README and the
release note.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release`` (flow from synthesis,
       ``signoff run ... --release``, own checks and their bad inputs,
       floorplan check)
     - 1,712 s (28.5 min)
     - SIGNOFF PASS with 29 checks passed, own checks passed, each own check
       failed on its bad input, 0 floorplan faults
   * - ``make handoff``
     - 62 s
     - 9 views written and read back
   * - ``make compare-abstract`` and ``make compare-abstract-bad``
       (release 1.0's abstract built from the tag ``v1.0`` first)
     - 259 s
     - outline, 541 pins and 578 pin shapes equal to release 1.0's, every
       obstruction of 1.0 kept; failed on a pin moved by one track and on
       the M5 obstruction taken out

Sign-off
--------

::

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The report marks the run as a release run. No pending row stood, so the
release bars had nothing to refuse. ``std_cell_power_mw`` was 10.233 mW
against the goal's 11.14, setup +64.5 ps at SS, hold +9.7 ps at FF and IR
drop 0.79%. The own power check gave 10.210 mW at full load, idle 3.3% and
half duty 56.0%; the clock-tree check 230.3 ps of insertion at SS.

Against run r12
---------------

The release run repeats run r12 exactly:

* The final DEF, the netlist, the LEF abstract, both Liberty models and both
  SDC files are byte for byte those of r12. The SPEF differs only in its
  date line. The GDS has the same size, and the bytes that differ are the
  dates in its records.
* The sign-off's ``record`` check compared the run with ``runs/signoff.csv``
  from r12: 22 of 22 items within 2%.

The abstract comparison::

   obstructed now and free in the first abstract, um2: M1 1353.3, M2 987.9,
   M3 2527.8, M4 2485.9, M5 4312.2, M6 4660.3, M7 8234.8, M8 11824.5, M9 9877.4
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541
   pins with 578 shapes equal in both, and every metal and via obstruction of
   the first abstract kept (14759 and 15 obstruction shapes)

The hand-off check::

   lib_SS: cell witherite_psm with every port, clock to output up to 762.6 ps
   lib_FF: cell witherite_psm with every port, clock to output up to 439.5 ps
   handoff: PASS 9 checks passed, 0 failed
