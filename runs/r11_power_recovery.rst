r11: attempt 3, power recovery on the global routes
====================================================

Cause
-----

After run r10 the setup slack at SS was +111 ps, a ninth of the period,
and the logic still took 2.81 mW. Cells on paths with that much slack may be
smaller, or of a higher threshold voltage, and a smaller cell takes less
internal power and loads its driver less.

Fix tried
---------

A hook after global routing (on commit ``60e859c``, not committed) ran the
router's power recovery, ``repair_timing -recover_power 100`` with a setup
margin of 40 ps at both corners, then a hold repair, detailed placement and
incremental global routing, and wrote the route guides again. The flow of
run r10 was unchanged otherwise. The hook, run as ``POST_GLOBAL_ROUTE_TCL``
with ``POWER_SETUP_MARGIN = 40``::

   global_route -start_incremental
   estimate_parasitics -global_routing
   repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN) -verbose
   repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing
   write_guides $::env(RESULTS_DIR)/route.guide

Run
---

``make final`` from the clock tree on, then the own power check on the final
layout.

.. list-table:: Before (run r10) and after (run r11), full load, TT
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Standard-cell power
     - 10.159 mW
     - 10.143 mW (-0.16%)
   * - Combinational
     - 2.810 mW
     - 2.818 mW
   * - Flops
     - 4.947 mW
     - 4.929 mW
   * - Setup slack after the hook (global routes, SS)
     - +96.1 ps
     - +54.4 ps
   * - Worst setup slack of the final layout (flow's report)
     - +102.4 ps
     - +47.2 ps
   * - Standard cells
     - 21,905
     - 22,029

The recovery resized 789 cells (361 up, 191 down, 237 to another threshold
voltage), took out 60 buffers and put in 109, and hold repair added 76 more.
It spent 55 ps of setup slack for 0.016 mW. Leakage, which a threshold swap
saves, is 0.011 mW in all at TT; the logic is mostly cells of the smallest
size that the flow allows (the xp cells are barred, as in the platform), so
downsizing had little to take.

Verdict: not kept. The gain is below what the next run's placement moves by
itself, and it costs setup margin that a chip top may need.
