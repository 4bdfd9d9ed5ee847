r05: readies from flops, pin escapes and the first ECO
=====================================================

A second reading of the plan found that the AXI4-Lite readies fell at once
with a reset pin, between clock edges, so that a master with a longer path
than the slave's could take a handshake that the slave had refused. The RTL
was changed after the freeze for that reason (design review, R2-2): every
ready is now a flop, and each reset synchronizer resynchronizes the
assertion too and resets the logic behind its ports only once the readies
are low. The other two cases of that reading were already handled and only
gained bench checks.

Changes
-------

* RTL: the four reset synchronizers, the readies of the control slave and
  the payload port, and two assertions (executed tags, and no ready high
  while the logic behind it is in reset). 110 cells and 19 flops more.
* The core is held at the size frozen with the RTL. The first run after the
  change let the outline follow the netlist, and the die grew to
  127.224 x 102.330 um.
* The first route left 471 violations on M4, all at the east edge of the
  label buffer, where the router had dropped a via onto each 24 nm pin
  beside the end of one of the macro's own M4 supply bars::

     Violations left: 262 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4,
     53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4.

  The flow went on to the GDS regardless. An M5 obstruction 0.6 um wide
  over each macro's pin edge now makes every pin leave on M4 first, and the
  route stage fails when any violation is left.
* The whole sign-off then failed on slew alone: ten scan-enable pins of the
  control slave at 0.3345 ns against 0.32 ns at SS. The functional
  constraints hold ``scan_en`` at 0, so no repair of the flow ever saw that
  tree switch. A new ``eco`` stage after routing extracts the wires, frees
  the test pins and repairs design rules. It found the same ten pins
  (0.345 ns on its own extraction), inserted three buffers and routed six
  nets again, with every other cell locked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack at SS
     - +118.0 ps
     - +96.3 ps
   * - hold slack at FF
     - +5.6 ps
     - +8.5 ps
   * - largest slew at SS
     - under 0.32 ns
     - 0.254 ns (after the ECO)
   * - synthesized cells
     - 16,794
     - 16,904
   * - utilization at the floorplan
     - 54.05%
     - 54.11%
   * - ``clk`` insertion at SS (max), skew
     - 244.9 ps, 33.6 ps
     - 241.3 ps, 22.5 ps
   * - crossing registers at SS (``clk`` / ``ctrl_clk``)
     - 216 / 218 ps
     - 220 / 220 ps
   * - static IR drop (worst rail)
     - 0.86%
     - 1.28% (VSS, 8.96 mV)
   * - full-load power, standard cells at TT
     - 11.216 mW
     - 12.065 mW
   * - idle and half duty
     - 3.1%, 55.7%
     - 4.7%, 56.7%
   * - mutants caught (all, control)
     - 96.7%, 85%
     - 93.3%, 85%

Setup slack fell by 22 ps, with the worst path now from a matcher's lookup
valid through the busy terms to the read data of ``STATUS``. Clock power at
full load rose from 2.56 to 3.33 mW with the new placement. Both power
ratios stay well inside their limits.

Sign-off
--------

``signoff run signoff/witherite_psm.toml --record`` at commit ``77b68d2``,
whose layout is that of ``c79a8a4`` (the stages after it changed only the
bench, the model and the documents)::

   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Five mutants survived this draw. Four were among the survivors before. The
fifth ties the back end's busy term to its last unit only, so that
``STATUS.idle`` could rise while a frame waits for its parity. A new bench
run (``drain``) and an idle watch in every run were written for it, and
showed that no access through the control port reaches those cycles at the
specified clock ratio, so it survives with that reason (see the
verification note). The own checks (``make own-checks``) passed on the same
layout, and ``make handoff`` wrote and read back the hand-off views.
