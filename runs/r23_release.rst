r23: release run of 1.3
=======================

Run r23 built commit ``47fc1cc`` from a fresh clone of main (no tags, no
``build/`` folder), placed beside the locked limits, at eight threads:

* ``make signoff SIGNOFF_FLAGS=--release`` in 28.3 minutes: the flow from
  synthesis to the GDS, ``SIGNOFF PASS witherite_psm: 29 passed``, the lock
  check (3 of 3) and the record check (22 of 22 figures within 2% of run
  r22) among them; the own checks passed and each failed on its bad input;
  the floorplan check found 0 faults on the final DEF.
* ``make handoff`` in 70 seconds, with all nine read-backs passed.
* ``make compare-abstract compare-abstract-bad`` in 263 seconds:
  release 1.2 built from commit ``b28ea08`` in the clone, whose abstract this release's matched: the outline, the 541 pins and their
  578 shapes equal and every obstruction kept; the comparison failed on a
  pin moved by one track and on an obstruction taken out.
* ``scripts/port_arcs.py`` on the models: slowest arcs at SS of 372.7 ps
  (``sym_data``) and 354.8 ps (``sym_valid``), at FF 202.7 and 201.8 ps.

The final DEF, the abstract, the SS Liberty model and the netlist are byte
for byte those of run r22, and every printed sign-off and own-check figure
equals r22's, so nothing needed explaining.

CI (``.ci/run``) ran on the same commit from another fresh clone with an
empty HOME, beside this run: 9 passed, 0 failed in 11.0 minutes (664
seconds with the package step). The lanes took 490 s (sign-off front end),
392 s (flow to placement, equivalence, early sign-off, floorplan check and
bad inputs) and 660 s (model, generated files and the 14 hand-made
mutants).

The commits after ``47fc1cc`` change only documents and run records.
