r03: first whole sign-off
=========================

The layout of commit ``9578b2f`` (memories split into registers, scan port
buffers renamed, structure allowances listed) was rebuilt from synthesis to
the GDS in 4 minutes at 8 threads and the sign-off command was run whole.

Sign-off lines
--------------

::

   PASS  structure    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for witherite_psm: run once with --record, and commit it
   SIGNOFF FAIL witherite_psm (not signed off): 28 passed; failed: record

Every check passed except ``record``, which needs a recorded run to compare
with. The next run records the figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func)
     - +141.5 ps
   * - hold slack, FF (func and shift)
     - +7.4 ps
   * - clock insertion, ``clk`` at SS
     - 276.8 ps mean
   * - clock skew
     - 27.8 ps
   * - port skew
     - 17.5 ps
   * - placed cells
     - 21,358
   * - utilization (cells, taps and macros)
     - 58.2%
   * - static IR drop
     - 0.47% (3.3 mV)
   * - router and DRC violations
     - 0 and 0
   * - mutants caught
     - 96.7% of all, 85% of control
   * - coverage
     - 100% of lines and branches

The project's own checks on the same layout all passed: 16 scan chains
flushed (5,605 flops), no unknown control output after reset, 99.2% of
flops behind clock gates, 1.3% SLVT cells, an empty keep-out, a largest
``clk`` insertion of 296.4 ps at SS, and power ratios of 2.5% (idle) and
55.4% (half duty) of 11.27 mW at full load.

What this run left open
-----------------------

* The power check averaged the whole workload run, of which the first 35 us
  load the tables over the control port, so its 15.2 mW (14.1 mW of it in
  the macros) understates full load. The sign-off configuration now takes
  the bench's power window, and the IR drop is judged at that power from
  the next run on.
* ``ctrl_clk`` reached the crossing registers 143 ps before ``clk`` at SS
  (83 ps at FF). The crossings meet timing, but the plan pads the control
  tree to the core tree there, and the SRAM clock pins still sit on a tree
  of their own.
* At 296.4 ps the ``clk`` insertion is close to the 300 ps plan.
