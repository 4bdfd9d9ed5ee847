r39: revision E's trial layout, the bank columns
================================================

Run
---

Synthesis of the 1P sources (``make synth LAYOUT_REVISION=E``, 4 s) and
the flow to GDS for layout revision E (``make final LAYOUT_REVISION=E``, 8
threads, 85 s from the floorplan on) on the code of commit ``3bfd489``,
with ``flow/revision_e.mk`` as the specification's first floorplan sets it:
revision C's die, keep-out, pins and SRAM row, the banks in two columns
around a 10 um channel with 17 um in front of them, and a placement
density of 0.62. The stages were judged one by one: placement, then the
clock tree, then global and detailed routing. On that layout: ``signoff
run`` of ``witherite_psm-1p-1250`` with ``--only slack,electrical``, a
whole sign-off of ``witherite_psm-1p``, ``make budgets`` at both grades,
``make own-checks GRADE=1125``, the floorplan check and ``make
region-density`` at placement.

Floorplan
---------

.. code-block:: text

   Outline: standard cells         3064.4 um2
   Outline: scan flop growth        411.4 um2 (5643 flops)
   Outline: macros                 3667.5 um2
   Outline: core                  125.172 x 99.900 um
   Outline: utilization             57.12 %
   Pins: 539 ports, the signal pins placed as in flow/pins_release.tcl
   SRAM channel: 10.04 um, row over 86 % of the core's width
   Macro u_sysbuf.u_banks.u_label_bank0.u_macro at 65.792 24.960 MY
   Macro u_sysbuf.u_banks.u_sign_bank0.u_macro at 76.432 12.672 MY
   Macro u_sysbuf.u_banks.u_label_bank1.u_macro at 92.502 24.960 R0
   Macro u_sysbuf.u_banks.u_sign_bank1.u_macro at 92.502 12.672 R0
   Bank channel: 9.99 um; room in front of the banks: 17.01 um
   Spare groups on clk: 33, farthest register 22.3 um from a whole group (limit 23.0 here)
   Spare groups on ctrl_clk: 2, farthest register 21.6 um from a whole group (limit 23.0 here)

The floorplan check passed on the placed and the final DEF, its nine bank
items among them (0 faults).

Placement and global route
--------------------------

At placement the worst paths at 800 ps were two parity hold registers to
the mapper's sign registers, -26.9 and -19.5 ps, with every other endpoint
at +48 ps or more. The clock tree's repair closed them (+27.8 ps after the
tree, hold +9.5 ps), so the layout went on to routing.

.. code-block:: text

   place,-26.9,-46.4,-7.8,23948
   cts,27.8,0.0,9.5,25450
   M6              216206         70371           32.55%             2 /  0 / 30
   Total          1423553        320775           22.53%             4 /  0 / 35

The global router left 34 gcell edges over their adjusted capacity and
none short of tracks; 30 of them lie on M6 over the bank columns, where
the read data crosses the east column to the mapper. Detailed routing
ended with 0 violations, so the router reached every pin of the sign banks
(0.096 um apart), and the fallback of two ``fakeram_64x20`` a slot was
not needed.

.. list-table:: Row density at placement, %
   :header-rows: 1

   * - Region
     - Revision E
   * - SRAM channels 0 to 3
     - 49.7, 57.4, 36.7, 40.4
   * - control region
     - 37.2
   * - band south of the row
     - 58.0
   * - around the keep-out
     - 51.5
   * - bank columns (the channel and the gaps)
     - 61.3
   * - rest of the core
     - 51.0
   * - block
     - 50.6

Read path
---------

``make budgets`` times the worst path from the buffer's macros to the
mapper on the final layout's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision E
     - Revision C
   * - read data, 800 ps
     - +340.6 ps
     - +319.4 ps
   * - read data, 888.9 ps
     - +429.5 ps
     - +408.3 ps
   * - worst group at 800 ps
     - parity hold to mapper, +34.2 ps
     - parity hold to mapper
   * - global-route wire, routed wire
     - 232,749 um, 184,017 um
     - 229,068 um, 180,293 um
   * - gcell edges over the adjusted capacity
     - 34 (30 over the banks)
     - 44

The read path keeps more slack than revision C's, so the global route and
the read path gave no reason for another arrangement, and this floorplan
is revision E's.

Sign-off
--------

``witherite_psm-1p-1250`` with ``--only slack,electrical``: setup +47.1 ps,
hold +7.3 ps, both checks passed. The whole sign-off of
``witherite_psm-1p`` passed 25 checks, setup +136.0 ps, and failed four:

.. code-block:: text

   ERROR power        0 of 1 items passed, 463 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 463 s
   ERROR goals        5 of 6 items passed, 0 s
           error std_cell_power_mw: this run measured no figure power_mw; ...
   ERROR record       0 of 1 items passed, 0 s

The locked limits give the drop analysis 2.4 mW for
``fakeregfile_128x64``, which the single-port layout does not hold, and
the sign-off stops its power run on it. The requirements give 2.4 mW to
every 128x64 macro, and the revision E file gives it to
``fakeram7_128x64``, but a locked entry cannot be taken out of one
configuration. So the power and IR checks and the standard-cell power goal
of both 1P configurations stand in ``signoff/pending``, each row naming
the locked entry. ``make drop-1p LAYOUT_REVISION=E`` runs the sign-off's power
and IR checks with the locked limits less that one line, and the own
power check holds the standard-cell power. Its first run at 1.25 GHz gave
48.695 mW in all, 37.083 mW of it in the macros, an IR drop of 0.94%, and
every bank above its floor (label banks 5.81 mW, sign banks 2.21 mW). The
record check fails until ``runs/signoff.csv`` has rows for the new
configurations.

The own checks at 1.125 GHz passed: 10.428 mW of standard cells at full
load, idle 5.3% and half duty 57.1% of it.

Not run
-------

The own checks at 1.25 GHz, the hand-off and the abstract comparison ran
in the sign-off of record (run r40), not here.
