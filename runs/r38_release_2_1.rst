r38: release run of 2.1
=======================

Run
---

Commit ``bce7463`` was cloned without tags into a folder beside the
specification's locked files, with an empty build folder, then, with 8
threads:

* ``make signoff SIGNOFF_FLAGS=--release`` (74.1 minutes), which built
  synthesis and both layouts at 800 ps and signed each off at both grades
  with the release bars, under which nothing may be open, with the own
  checks and their bad inputs, the final floorplan checks, ``make
  macro-power`` and ``make revision-c-def``;
* ``make handoff`` (111 s), both revisions;
* ``make compare-abstract ABSTRACT_REF=af74f91`` (214 s, release 1.4 built
  from its commit) and ``make compare-abstract-bad``;
* ``make compare-revisions`` and ``make compare-revisions-bad``.

Every step passed.

Report excerpts
---------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS witherite_psm-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   revision C: every sign-off step passed at both grades
   PASS  lock         2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS witherite_psm-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS witherite_psm-compact-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   revision D: every sign-off step passed at both grades
   PASS  build/flow/final/witherite_psm.def equals release 2.0's final DEF (sha256 d0d4ba3fbe4f9b8e...)
   every sign-off step passed for revisions C D at both grades

.. code-block:: text

   handoff: PASS 13 checks passed, 0 failed                      (revision C)
   ok    SS: sym_data[32] 361.9 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 348.1 ps, budget 373.0 ps at a period of 800 ps
   handoff: PASS 13 checks passed, 0 failed                      (revision D)
   ok    SS: sym_data[194] 387.6 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 349.5 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes
     equal in both, and every metal and via obstruction of the first abstract kept (15 and 15 obstruction shapes)
   compare_abstracts fails on pin-moved:
   compare_abstracts fails on obstruction-cut:
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same
     order along each edge (west 130, east 257, north 152), size 127.332 BY 102.06 and 117.558 BY 93.96
   compare_abstracts fails on two pins out of order:

``antenna`` reads "the kit has no antenna rules" in all four
configurations. The ``record`` check held each configuration's figures to
the rows that run r37 wrote.

Results
-------

Every figure equals run r37's (the results table of the release note and
the README). Revision C's final DEF is release 2.0's, and revision D's is
that of runs r35 and r37 (sha256 ``12838de7...``). The abstract, netlist,
Liberty models, SDC files and power notes of both revisions are byte for
byte those of run r37.

CI passed on the release commit: 14 passed, 0 failed in 11.1 minutes.
