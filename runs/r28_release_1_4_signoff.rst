r28: sign-off of both layouts, recorded
=======================================

Run
---

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at commit ``ff06ee6``,
which signs off the base and then the ECO layout (``make eco-signoff``),
and renews ``runs/signoff.csv`` for both configurations. The ECO stage ran
again first, since its scripts had changed since run r27, and gave the same
splice and the same masks.

Results
-------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed
   every own check fails on its bad input
   0 faults
   SIGNOFF PASS witherite_psm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   x_check: PASS 9 control outputs, sym_data and the enables of 6 macros and a STATUS read on the netlist
     and the rtl, 0 faults, over 636 clk cycles from power-up with idle inputs
   own checks passed
   x_check fails on the bit without its reset:
     netlist: STATUS read data 0x0000000X, response 00
   check_floorplan fails on a spare cell in use off the list:
   the review fails on a change without a source:
   masks changed: M2, M3, M4, M5, V1, V2, V3, V4
   compare_masks fails on an added M6 shape:

.. list-table:: The two layouts
   :header-rows: 1

   * - Figure
     - Base (release 1.3)
     - ECO (release 1.4)
   * - Setup at SS; hold at SS and FF; shift setup
     - +74.9; +30.7, +10.3; +1,969 ps
     - +73.6; +30.7, +10.3; +1,969 ps
   * - Standard-cell power, sign-off; own check full, half, idle
     - 10.542; 10.518, 6.070, 0.695 mW
     - 10.543; 10.519, 6.071, 0.696 mW
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 25 (goal at most 25)
   * - Wire length; vias
     - 178,551 um; 246,355
     - 178,746 um; 246,542
   * - Coverage; mutants
     - 100%, 100%; 93.3%, 80%
     - 100%, 100%; 93.3%, 80%
   * - Gate-level runs; bench items
     - 24 of 24; 16 of 16
     - 24 of 24; 16 of 16
   * - Spare groups whole; farthest ``clk`` register from one
     - 35 of 35; 22.73 um
     - 33 of 35; 31.27 um (104 beyond 25 um)

The base's final DEF equals release 1.3's (``make eco-base-check``, and a
build of ``47fc1cc`` in a clone of its own gave the same sum). The ECO's
frozen check passed 15 of 15 items, with ``base_layers``, the held layers
V5 to V9 and M6 to M9, ports, pins, pin order, outline and clock tree.
The six mutant survivors are release 1.3's. On the ECO layout the spare
cells take 0.173 mW at full load (``make eco-spare-figures``: 10.519 mW
with them, 10.346 without).

Nothing failed. Nothing is pending.

Report excerpts
---------------

The ECO configuration's report, check by check. The base's reads the same
but for lock (3 of 3 items, with the locked limits file's item), frozen (not
applicable) and goals (6 of 6).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  macros       11 of 11 items passed, 113 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  crossings    6 of 6 items passed, 216 s
   PASS  slack        45 of 45 items passed, 225 s
   PASS  corners      11 of 11 items passed, 231 s
   PASS  frozen       15 of 15 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  routing      6 of 6 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 475 s
   PASS  constrained  19 of 19 items passed, 476 s
   PASS  clocks       16 of 16 items passed, 476 s
   PASS  sdc          21 of 21 items passed, 478 s
   PASS  rtl          6 of 6 items passed, 515 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  drc          3 of 3 items passed, 697 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  ir           2 of 2 items passed, 811 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS witherite_psm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bad inputs of the ECO's own checks, each failing as required:

.. code-block:: text

   FAIL  the spare cells in use are the 11 that the change lists (12 in use, 1 not listed, such as spare_g00_inv1)
   FAIL: the change's sources differ from the patched cone of strobe_error_q, next state
   FAIL  M6     drawing   60/0    changed   +0.0595 -0.0000 um2
