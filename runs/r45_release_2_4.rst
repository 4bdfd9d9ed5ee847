r45: release 2.4, the release bars on run r44's build
=====================================================

Run
---

In run r44's clean clone, after the records of commits ``4eb47de`` and
``c7454f6`` were pulled (documents, ``runs/signoff.csv`` and the layout
picture only; the build was not redone), ``signoff run --release`` for each
of the six configurations in turn, each with its own ``--out``: revision C
on 8 threads, revisions D and E on 14, 1 hour 29 minutes in all. The
release bars compare the run's figures with ``runs/signoff.csv`` as r44
recorded it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-compact-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-1p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-1p-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       22 of 22 items passed (witherite_psm)

Every configuration passed every release bar, the lock and record checks
among them. Only the sign-off command ran; the own checks, hand-off and
comparisons are run r44's on the same build.
