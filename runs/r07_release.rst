r07: release run
================

The release run built release 1.0 from a fresh clone of commit ``0958b79``
with no ``build/`` folder: ``make signoff``, then ``make handoff``, with the
default eight threads. The commits after it change only this record, the
runs table, the README and the release note.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff`` (flow from synthesis, sign-off, own checks and
       their bad inputs, floorplan check)
     - 1,613 s (26.9 min)
     - SIGNOFF PASS, own checks passed, 0 floorplan faults
   * - ``make handoff``
     - 68 s
     - 9 views written and read back

Of the ``make signoff`` time, the flow took about 3.2 minutes from
synthesis to the GDS and the sign-off command about 13 minutes.

Against run r06
---------------

The release run repeats run r06 exactly:

* The final DEF, the LEF abstract and the SS Liberty model are byte for byte
  those of r06. The GDS has the same size; the bytes that differ are the
  dates written into its records.
* The sign-off's ``record`` check compared the run with ``runs/signoff.csv``
  from r06: 21 of 21 figures within 2%. Every figure it printed equals
  r06's (setup +89.8 ps, hold +8.3 ps, IR 1.32%, mutants 93.3% and 80%).
* The own checks printed the same figures as in r06.

Sign-off
--------

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS witherite_psm: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The ``lock`` check had nothing to compare in the release run's folder,
which has no locked limits beside it. ``signoff run --only lock`` on the
same commit, from a clone placed beside them, passed (2 of 2 items).
The hand-off check::

   lib_SS: cell witherite_psm with every port, clock to output up to 784.7 ps
   lib_FF: cell witherite_psm with every port, clock to output up to 425.8 ps
   handoff: PASS 9 checks passed, 0 failed

What went unchecked
-------------------

* The release run's own ``lock`` item, as above.
* Paths through the macros rest on typical-only views with a 10% derate
  and are estimates, in the sign-off and in both Liberty models.
