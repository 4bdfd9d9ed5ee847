r16: recorded sign-off of release 1.2
=====================================

Run r16 built commit ``afe4341`` with ``make signoff
SIGNOFF_FLAGS=--record``: release 1.1's base from the frozen design, the ECO
round of run r15 on it, the whole sign-off of both configurations, and the
own checks with their bad inputs on both layouts. It took 55
minutes, with a CI run beside it for the first half.

Verdicts
--------

::

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS witherite_psm-eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The base's figures are those of release 1.1's run r12, and ``record`` wrote
the same 20 rows for it. It added the ECO's 20 rows to
``runs/signoff.csv``. The lock check passed on both configurations. The own
checks passed on both layouts, each failed on its bad input, and the
floorplan check found 0 faults on both final DEFs. The ECO's four-state
check passed with ``sym_data`` as an item and failed on release 1.1's
netlist (``sym_data`` unknown while ``sym_valid`` was low).

The ECO's goals
---------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - r16
   * - ``std_cell_power_mw``
     - at most 11.14
     - 10.267
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``cells_added``
     - at most 280
     - 266
   * - ``cells_removed``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 650
     - 624

``cells_resized`` was 0. ``equiv`` proved the ECO netlist equal to the
patched RTL's synthesized netlist (299 outputs, 5,642 register next states,
592 macro inputs), and ``rtl`` equal to the patched RTL.

Figures, base and ECO
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.1)
     - ECO (release 1.2)
   * - Setup at SS (func), hold at SS and FF
     - +64.5, +34.6, +9.7 ps
     - +64.5, +34.6, +9.7 ps
   * - Shift setup at SS
     - +2,065 ps
     - +2,065 ps
   * - Standard-cell power, sign-off; own check
     - 10.233 mW; 10.210 mW
     - 10.267 mW; 10.244 mW
   * - Half duty, idle (own check, each layout's bench)
     - 56.0%, 3.3%
     - 56.0%, 3.3%
   * - IR drop
     - 0.79% (5.51 mV)
     - 0.79% (5.51 mV)
   * - Cells after synthesis; in the layout
     - 18,023; 21,700
     - 18,090; 21,966
   * - Cell area; wire length
     - 3,766.3 um2; 173,311 um
     - 3,789.7 um2; 173,929 um
   * - Gate-level runs; coverage; mutants
     - 24 of 24; 100%, 100%; 93.3%, 80%
     - 24 of 24; 100%, 100%; 93.3%, 80%

Setup and hold are the same to 0.1 ps: no path through the mask is among
the block's worst, and the round kept every start cell. The mutant draw on
the patched RTL caught 28 of 30 and 16 of 20, with release 1.1's six
survivors; no mutant fell on the mask.

Not run here: the hand-off views and the abstract comparison (run r17), and
the hand-made mutants (run r15 and CI).
