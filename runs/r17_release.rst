r17: release run of 1.2
=======================

Run r17 built commit ``b28ea08`` from a fresh clone of main, which holds no
tags, placed beside the locked limits and with an empty ``build/``:

* ``make signoff SIGNOFF_FLAGS=--release`` (3,811 s, 63.5 minutes): the base from
  synthesis, the ECO round on it, both sign-offs with the release bars, and
  the own checks with their bad inputs on both layouts;
* ``make handoff`` (74 s): release 1.2's views from the ECO's
  final layout, each read back;
* ``make compare-abstract`` and ``make compare-abstract-bad``
  (293 s, release 1.1's abstract built from commit ``5ff7e0b``
  first), then ``make base-check``.

Results
-------

::

   PASS  lock         3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS witherite_psm-eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541
   pins with 578 shapes equal in both, and every metal and via obstruction
   of the first abstract kept (15 and 15 obstruction shapes)

   the base's final DEF equals that of a build of 5ff7e0b

Both final DEFs are byte for byte those of run r16, and so are the
hand-off abstract, both Liberty models and the netlist; the hand-off GDS
files differ in bytes and were not compared further. Every recorded
figure of both configurations lay within 2% of ``runs/signoff.csv``. The
own checks passed on both layouts and each failed on its bad input, the
ECO's four-state item among them. ``make compare-abstract-bad`` saw the
comparison fail on a moved pin and on a removed obstruction. Nothing was
pending.

R5-1 asked for the abstract comparison to run once from a clone without
tags: it built release 1.1 from its commit and passed.

CI ran ``.ci/run`` on the same commit from another fresh clone with an empty
HOME, beside this run: 11 passed, 0 failed in 25.0 minutes, the ECO's
patches, lock, design and bench (57 s) and its hand-made mutants (136 s)
among them.

The commits after ``b28ea08`` add two bad-input targets, ``make
eco-round-bad`` and ``make base-check-bad``, which build nothing of the
release and were each run once outside this run (the round stopped with
16,890 slew violations left; the comparison failed on the ECO's DEF), and
change documents and run records.
