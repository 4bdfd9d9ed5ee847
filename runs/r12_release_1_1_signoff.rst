r12: recorded sign-off of release 1.1
=====================================

Run r12 built commit ``a5918eb`` with ``make signoff
SIGNOFF_FLAGS=--record``: the flow from synthesis to the GDS, the whole
sign-off with its new power goal, the own checks with the cell table and the
breakdown, and every own check's bad input. The layout holds the two kept
attempts (runs r09 and r10), every signal pin where release 1.0 put it, and
the abstract written with every layer obstructed over the outline.

Verdict
-------

::

   PASS  goals        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``record`` wrote the run's 20 figures into ``runs/signoff.csv`` and
compared none, as ``--record`` does. The lock check passed 3 of 3 items.
The own checks passed, each failed on its bad input, and the floorplan check
found 0 faults.

Power
-----

.. list-table:: Full load, TT, mW (release 1.0: run r08; release 1.1: run r12)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells, own power check (goal at most 11.12)
     - 12.354
     - 10.210 (-17.4%)
   * - Standard cells, sign-off (``power_mw - macro_power_mw``, goal at
       most 11.14)
     - 12.378 (run r07)
     - 10.233 (-17.3%)
   * - Clock buffers
     - 3.135
     - 1.992
   * - Clock gates
     - 0.466
     - 0.494
   * - Flops
     - 5.314
     - 4.936
   * - Combinational
     - 3.439
     - 2.789
   * - Leakage
     - 0.020
     - 0.016
   * - Idle, half duty (of full load)
     - 3.1%, 55.4%
     - 3.3%, 56.0%
   * - Macros, as the sign-off's power check counts them
     - 34.400
     - 34.353

By unit, release 1.1 (clock buffers, clock gates, flops, logic, total):
parity accumulator 0.770, 0.090, 2.161, 0.510, 3.532; gearbox 0.214, 0.063,
0.753, 0.755, 1.785; mapper 0.254, 0.055, 0.695, 0.376, 1.380; matchers
0.191, 0.128, 0.334, 0.195, 0.849; shared 0.265, 0.016, 0, 0.540, 0.820;
systematic buffer 0.138, 0.058, 0.263, 0.170, 0.628; parity hold register
0.062, 0.014, 0.305, 0.042, 0.423; the rest 0.794 mW.

Against run r10, the frozen pins cost 0.05 mW (10.159 to 10.210 mW in the
own check) and 47 ps of setup slack at SS (+111.0 to +64.5 ps): the north
pins stand where release 1.0's netlist wanted them, not where the new one
would.

Timing and the other figures
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r06, r07)
     - Release 1.1 (r12)
   * - Setup at SS, func and shift
     - +89.8 ps, +1,806 ps
     - +64.5 ps, +2,065 ps
   * - Hold at FF and SS, both modes
     - +8.3 ps, +32.4 ps
     - +9.7 ps, +34.6 ps
   * - Worst slew (SS), clock slew at the flops
     - 238 ps, 24.0 ps
     - 263 ps, 26.6 ps
   * - clk insertion at SS (own check), mean, skew; port registers
     - 235.5 ps, 225 ps, 23.2 ps; up to 9.8 ps
     - 230.3 ps, 222 ps, 25.6 ps; up to 16 ps
   * - ctrl_clk insertion at SS, mean, skew
     - 216 to 220 ps, 219 ps, 4 ps
     - 218 to 223 ps, 221 ps, 6 ps
   * - IR drop (sign-off), at the power it measured
     - 1.32% (9.26 mV), 46.78 mW
     - 0.79% (5.51 mV), 44.59 mW
   * - Mutants, all and control
     - 93.3%, 80%
     - 93.3%, 80%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Gate-level runs, bench items
     - 24 of 24, 16 of 16
     - 24 of 24, 16 of 16
   * - Cells: synthesis, layout; cell area
     - 16,870, 21,268; 3,839.9 um2
     - 18,023, 21,700; 3,766.3 um2
   * - Flops gated, SLVT share, chains
     - 98.9%, 1.4%, 16 chains of 5,625 flops
     - 98.9%, 1.2%, 16 chains of 5,625 flops
   * - DRC beyond stock markers, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The IR check adds the limits' 1.8 and 2.4 mW a macro (12 mW in all) to the
macros' own Liberty power at the workload's activity, so its drop rests on
34.35 mW of macro power, above the requirements' 12 mW (review finding
R4-1).

Worst hold paths at FF (func)::

   +9.7 ps  u_parity.g_accumulator[3].accumulator_q[63] -> u_parity.g_hold[10].syndrome_q[43] (SI)
   +9.9 ps  g_matcher[0].u_matcher.g_entry[29].level1_q[1] -> g_matcher[0].u_matcher.g_entry[19].level1_q[1] (SI)
   +10.0 ps g_matcher[0].u_matcher.g_entry[29].level1_q[2] -> g_matcher[0].u_matcher.g_entry[19].level1_q[2] (SI)
   +10.1 ps g_matcher[0].u_matcher.g_entry[29].level1_q[7] -> g_matcher[0].u_matcher.g_entry[31].level1_q[0] (SI)
   +10.2 ps u_parity.g_accumulator[4].accumulator_q[46] -> u_parity.g_accumulator[0].accumulator_q[45] (SI)

All five are scan-chain hops, from one flop's ``QN`` straight to the
next flop's ``SI``, launched and captured under different clock gates: no
cell lies on the data path, so the clock tree alone sets their slack, and
no step for power sized a cell on them.

Surviving mutants
-----------------

The same six as in release 1.0 (the verification note gives each): the
request synchronizer's first stage inverted, the sign buffer's read enable
stuck at 1, ``macro_open`` stuck at 1 in the label buffer's write enable,
the gearbox's ``hold`` and the systematic buffer's ``word_abort_q`` in their
units' gate enables, and the sign pipe's busy stuck at 0. ``make
hand-mutants`` on the new RTL caught 10 of 10 mutants in 553 s.

Time
----

``make signoff SIGNOFF_FLAGS=--record`` took 1,688 s (28.1 min) on eight
threads, with other runs beside it. ``make handoff``, ``make
compare-abstract`` and ``make compare-abstract-bad`` then took 76 s: the
hand-off check passed 9 of 9 (clock to output up to 762.6 ps at SS and
439.5 ps at FF), and the abstract kept release 1.0's outline, 541 pins and
their 578 shapes, and every obstruction of 1.0. The comparison failed, as it
must, on a pin moved by one track and on the M5 obstruction taken out.
Release 1.0's abstract was built once from the tag into ``build/ref/v1.0``
(5.3 min); it matched, in pins, pin shapes and all 14,759 obstruction
shapes, the abstract of an earlier build of the same tag.

``runs/layout.png`` is ``make flow-picture-final`` of this layout, reduced
with ImageMagick's ``convert -resize 800x -colors 16``.
