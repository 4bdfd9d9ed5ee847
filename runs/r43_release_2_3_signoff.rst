r43: release 2.3, three new layouts signed off from a clean clone
=================================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` on commit ``415d92c``, 8 threads,
in a clean clone whose ``build/`` started empty, 2 hours 42 minutes. It synthesized
both memory sets, built revisions C, D and E from the floorplan to GDS
(5 to 6 minutes each), and then for each revision in turn ran the
sign-off command at both grades, the own checks and their bad inputs at
each grade's period, the floorplan check of the final DEF, for revision E
the unit bench of the systematic buffer and its bad input, and ``make
macro-power`` with its bad input. ``--record`` wrote the six
configurations' rows of ``runs/signoff.csv``.

On the same build: ``make handoff-revision`` for each revision with
``make handoff-check-bad``, ``make compare-abstract ABSTRACT_REF=af74f91``
(release 1.4's abstract, built from its commit in the clone) and its bad
inputs, and ``make compare-revisions`` with its bad inputs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision C: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-compact-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision D: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-1p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1p-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   macro_power: PASS 8 macros analysed at their grade's power or above
   revision E: every sign-off step passed at both grades
   every sign-off step passed for revisions C D E at both grades

Revision E passes its power and IR checks and the standard-cell power
goal with the single-port set's locked limits, which close review finding
RF-10.

Report excerpts
---------------

.. code-block:: text

   witherite_psm-1250
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
     Percentage drop  : 1.03 %          (VSS; VDD 0.82 %)
   figures: std_cell_power_mw=11.619 macro_power_mw=36.73 setup_slack_ns=0.039561 hold_slack_ns=0.008285 max_delays_ns=0.1
   mutants: 93.333 % (at least 85), 28 of 30 caught; control 80 % (at least 70), 16 of 20 caught
   coverage: lines 100 %, 443 of 443; branches 100 %, 164 of 164

The recorded ``setup_slack_ns`` is now the reset pins' path to the catch
flops against the 100 ps bound, the same at both grades; the clock
groups' worst setup slack is given in the table.

Hand-off
--------

.. code-block:: text

   revision C   handoff: PASS 13 checks passed, 0 failed
                FAIL  SS: s_axis_tready 386.1 ps, budget 373.0 ps at a period of 800 ps
   revision D   handoff: PASS 13 checks passed, 0 failed; every port arc within budget
   revision E   handoff: PASS 13 checks passed, 0 failed
                FAIL  SS: s_axis_tready 376.7 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both,
     and every metal and via obstruction of the first abstract kept (15 and 15 obstruction shapes)
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same order along each edge
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both;
     obstructions listed above (15 and 15 obstruction shapes)

In revision C's model the ``s_axis_tready`` register is clocked 216 ps
after the clock pin and drives the port through an ``INVx1`` that also
feeds two other loads (43 ps) and the port's ``BUFx2`` (68 ps). The flow
and the sign-off count the output budget from the mean clock arrival, so
the path met with 117.9 ps and nothing sized it. Revision E's arc, 376.7 ps, misses by 3.7 ps in the same way, and
revision D's, 341.7 ps, meets it. Both misses stand open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (1.125 GHz; 1.25 GHz)
     - Revision C
     - Revision D
     - Revision E
   * - setup at SS, clock groups
     - +136.2; +47.3 ps
     - +125.1; +36.3 ps
     - +116.3; +27.4 ps
   * - reset pins to catch flops, slack against 100 ps
     - +39.6 ps
     - +66.0 ps
     - +41.8 ps
   * - hold at SS, FF
     - +28.4, +8.3 ps
     - +34.0, +9.6 ps
     - +35.3, +9.1 ps
   * - standard-cell power, sign-off
     - 10.469; 11.619 mW
     - 10.733; 11.911 mW
     - 10.924; 12.124 mW
   * - own power; idle; half
     - 10.445; 11.594; 5.8%; 57.4%
     - 10.709; 11.885; 5.4%; 56.8%
     - 10.891; 12.087; 5.2%; 57.0%
   * - IR, worst rail
     - 0.93%; 1.03%
     - 1.21%; 1.35%
     - 0.87%; 0.97% (``VDD``)
   * - clock insertion at SS, skew; smallest at FF
     - 228.7, 16.8 ps; 116.2 ps
     - 224.7, 17.4 ps; 115.1 ps
     - 251.4 ps, 15.8 ps
   * - cells; wire
     - 22,773; 182,817 um
     - 22,970; 178,024 um
     - 23,508 cells, 188,675 um

Against release 2.2 (run r40), revision C lost 31.5 ps of setup at both
grades, from 167.7 to 136.2 ps and 78.9 to 47.3 ps, with a new placement
of the same logic less the staging register's reset and with the eight
hold flops added; its standard-cell power fell 0.05 mW.

What was not run
----------------

The release bars (``--release``) were not applied: the sign-off refuses
them together with ``--record``, and one whole run took 2 hours 42 minutes.
