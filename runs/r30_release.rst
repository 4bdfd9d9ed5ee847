r30: release run of 1.4
=======================

Run
---

Commit ``af74f91`` from a fresh clone of main, which holds no tags, beside
the locked limits, with no ``build/`` folder:

* ``make signoff SIGNOFF_FLAGS=--release``, which builds the base from
  synthesis and the ECO on it, and signs off both layouts;
* ``make handoff`` of the ECO layout;
* ``make compare-abstract ABSTRACT_REF=47fc1cc`` and
  ``make compare-abstract-bad``;
* ``make eco-port-arcs`` and ``make eco-port-arcs-bad``.

CI ran on the same commit from another fresh clone with an empty HOME,
beside the release run.

Results
-------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed (both configurations)
   PASS  frozen       15 of 15 items passed
   masks changed: M2, M3, M4, M5, V1, V2, V3, V4
   handoff: PASS 9 checks passed, 0 failed
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes
     equal in both, and every metal and via obstruction of the first abstract kept
   ok    1.4_SS: 47 of 257 arcs differ from 1.3_SS by at most 0.010 ps, within 0.01 ps
   ok    1.4_FF: 18 of 257 arcs differ from 1.3_FF by at most 0.010 ps, within 0.01 ps
   12 passed, 0 failed, 15.3 min in all   (CI)

.. list-table:: Times
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release`` (both layouts, own checks, bad inputs, masks)
     - 79.1 min
   * - ``make handoff``
     - 100 s
   * - ``make compare-abstract`` (release 1.3 built from ``47fc1cc``)
     - 296 s
   * - CI
     - 15.3 min

Every own check passed on both layouts and failed on its bad input, the
base's nine and the ECO's five (the ``STATUS`` item, the spare list, the
cone review, the masks and the arcs). The base's final DEF equals release
1.3's sum. The base's and the ECO's final DEF and netlist, the abstract
and both Liberty models are byte for byte those of run r28. The GDS files
differ from r28's only in the date stamps of their library and structure
records (one BGNLIB and 195 BGNSTR records each). Nothing is pending.
