r04: designed clock trees and the recorded sign-off
===================================================

The first whole sign-off (r03) passed with the stock tree, but ``ctrl_clk``
reached the crossing registers 143 ps before ``clk`` at SS, the SRAM clocks
came through a tree of their own 286 to 296 ps after the edge, and the
largest ``clk`` insertion was 296.4 ps against the 300 ps plan.

Changes
-------

* The tree is built of LVT ``BUFx12f`` under an SLVT ``BUFx24`` root. The
  RVT tree of the stock choice was the cause of the long insertion.
* The clock gate in front of each SRAM clock pin is sized to ``ICGx8DC``,
  so the tree builder drives each pin straight from its gate and balances
  it with the flops, rather than through an extra buffer.
* After the tree, delay cells go between the ``ctrl_clk`` pin and its root
  until the two trees match at SS on the registers at either end of every
  path between the clocks, found by query. Two cells were needed. Their
  output nets first took the cell's own name, which the written netlist
  cannot hold (the sign-off's netlist reader stopped on
  ``Cannot add cell `\ctrl_clk_pad_1' because a signal with the same name
  was already created``), so each net now has a name of its own.
* The sign-off's power window is the bench's full-load window, so the IR
  drop is judged at full-rate power.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - ``clk`` insertion at SS (min to max)
     - 267 to 296 ps
     - 211 to 245 ps
   * - crossing registers at SS (``clk`` / ``ctrl_clk``)
     - 274 / 131 ps
     - 216 / 218 ps
   * - crossing registers at FF (``clk`` / ``ctrl_clk``)
     - 149 / 66 ps
     - 130 / 125 ps
   * - SRAM clock arrival at SS
     - 286 to 296 ps
     - 222 to 241 ps
   * - setup slack at SS
     - +141.5 ps
     - +118.0 ps
   * - hold slack at FF
     - +7.4 ps
     - +5.6 ps
   * - port skew
     - 17.5 ps
     - 19.1 ps
   * - placed cells
     - 21,358
     - 20,783
   * - static IR drop
     - 0.47% (average power)
     - 0.86% (full-load power)

Setup slack fell by 23 ps. The worst path is now in the gearbox
(``rate_q`` to ``shift_high_q``), whose capture clock arrives 26 ps before
its launch clock.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all passed: 16 chains flushed,
no unknown control output, 99.2% of flops gated, 1.3% SLVT cells, an empty
keep-out, a largest insertion of 244.9 ps, and power ratios of 3.1% (idle)
and 55.7% (half duty) of 11.22 mW of standard-cell power at full load (TT).
The hand-off views were written and read back (9 of 9).
