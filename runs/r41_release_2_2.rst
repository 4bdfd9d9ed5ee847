r41: release 2.2, built from a fresh clone
==========================================

Run
---

Commit ``583d49a`` cloned into a folder beside the specification's locked
files, with an empty build folder and no tags, then, with 8 threads:
``make signoff SIGNOFF_FLAGS=--release`` (76.8 minutes), ``make handoff``
(121 s), ``make compare-abstract ABSTRACT_REF=af74f91`` (128 s, which
builds release 1.4's hand-off from its commit) and its bad inputs, ``make
compare-revisions`` and its bad inputs, ``make compare-abstract
LAYOUT_REVISION=E`` and ``make handoff-check-bad`` for each revision; 85.3
minutes in all. The lock compared equal (``signoff lock``: 0 of 36 locked
files missing or changed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   revision C: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS witherite_psm-compact-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   revision D: every sign-off step passed at both grades
   SIGNOFF FAIL witherite_psm-1p (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL witherite_psm-1p-1250 (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL witherite_psm-drop-1p-1125 (not signed off): 2 passed; ...
   SIGNOFF PARTIAL witherite_psm-drop-1p-1250 (not signed off): 2 passed; ...
   revision E: sign-off steps failed: signoff-run/1125 signoff-run/1250
   PASS  build/flow/final/witherite_psm.def equals release 2.0's final DEF (sha256 d0d4ba3fbe4f9b8e...)
   PASS  build/flow_d/final/witherite_psm.def equals release 2.1's final DEF (sha256 12838de7fcc3100c...)
   sign-off failed: revision-E

Revisions C and D passed every release bar, the lock and record checks
among them, in all four configurations, and their final DEFs are still
releases 2.0's and 2.1's. Revision E's two configurations passed 26 checks
each, lock and record among them, and failed the three that
``signoff/pending`` lists, since the release bars allow nothing open:

.. code-block:: text

   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Every other step of revision E passed: the own checks at both grades and
their twelve bad inputs, the final floorplan check (0 faults), ``make
drop-1p`` at both grades, the unit bench on both memory sets (14 of 14
runs each), the single-port assertion on the late reader, and ``make
macro-power`` (8 macros at their floors) with its bad input. So ``make
signoff`` ended with ``sign-off failed: revision-E``, on the two sign-off
runs alone.

Hand-off and abstracts
----------------------

``make handoff`` read back the 13 views of each revision, and each failed
on its four bad inputs and its port arcs on a late model. Release 1.4's
abstract and revision C's are equal (541 pins, 578 shapes, every
obstruction kept), revision D's pins equal revision C's in order, and
revision E's abstract equals revision C's in size and every pin shape.
Each comparison failed on its bad inputs.

Against run r40
---------------

The final DEFs of the three revisions are byte-identical to r40's
(revision E: sha256 ``0250a0473d987d6a...``), as are the netlists, the
LEF abstracts, the Liberty models, the SDC files and the power notes. The
GDS files have the same geometry by KLayout's layout comparison and differ
in their time stamps only, and the SPEF files only in their ``*DATE``
line. ``runs/signoff.csv`` was not changed by the run.

CI
--

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed on commit
``0c881cf``, which differs from the release commit in the Makefile's
stand-in and comparison targets and in documents: 23 passed, 0 failed in
11.1 minutes, with run r40 on the same machine. On commit ``986f7a0``,
which adds this release's record to the release commit, it passed again
alone on the machine: 23 passed, 0 failed in 8.8 minutes. The longest lane
was the third in both (``make hand-mutants`` with three builds, 660 and
525 s).
