r06: closure under the updated limits
=====================================

The locked limits changed after run r05: the planned size is now 42,000
cells, and the die area is held to 12,996 um2, the outline frozen with the
RTL. A reading of r05 also left five findings (design review, R3-1 to
R3-5). This run rebuilt the block from synthesis with ``make signoff`` and
recorded the whole sign-off with the own checks on the same layout.

Changes
-------

* RTL, for R3-3 only: the core stops at the 2nd ``clk`` edge after ``rst_n``
  falls. The control registers execute no request from then on,
  ``sym_valid`` falls at the 3rd edge, and a flop on ``clk`` gives
  ``macro_open`` one edge after the core port closes, which every macro
  wrapper ANDs into its enables. The netlist has one flop more, and
  16,870 cells against 16,904.
* RTL assertions for R3-1: the rule of each of the 39 clock gates, the
  operands held while their valid is low, the busy outputs and the
  synchronizers. Synthesis gave the same netlist with and without them.
* Flow, for R3-4: the ``resize`` and ``cts`` stages repair design rules again
  with ``scan_en`` and ``test_mode`` free. After placement that found the
  scan enable's tree over the limit, which r05 had left to the routed ECO::

     Test nets free: 17 slew and 0 capacitance violations before repair
     [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
     Test nets free: 0 slew and 0 capacitance violations after repair

  After the tree it found none, and the ECO stage found nothing to do::

     ECO: before, 0 slew and 0 capacitance violations
     ECO: 0 cells added or resized, 0 nets routed again

* Bench, for R3-2 and R3-3: the SLVERR of an access that a core reset meets
  is required at exactly the 5th ``ctrl_clk`` edge, the slave's reset at the
  4th edge of a control reset is checked from both sides, and ``sym_valid``
  must be low after the 3rd ``clk`` edge of a core reset.
* The four-state check now judges each control output and the six macros'
  enables from power-up. On the RTL before the R3-3 change it failed with
  the macros' enables unknown for 7 or 8 cycles from 2.664 ns.
* The flow runs on eight threads by default, so that ``make signoff``
  without arguments repeats this layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup slack at SS
     - +96.3 ps
     - +89.8 ps
   * - hold slack at FF and SS
     - +8.5 ps, +28.1 ps
     - +8.3 ps, +32.4 ps
   * - shift setup slack at SS
     - +1,892 ps
     - +1,806 ps
   * - largest slew at SS
     - 0.254 ns (after the ECO)
     - 0.238 ns (no ECO change)
   * - synthesized cells, flops
     - 16,904, 5,632
     - 16,870, 5,633
   * - utilization at the floorplan
     - 54.11%
     - 54.2%
   * - ``clk`` insertion at SS (max), skew
     - 241.3 ps, 22.5 ps
     - 235.5 ps, 23.2 ps
   * - static IR drop (worst rail)
     - 1.28% (VSS, 8.96 mV)
     - 1.32% (VSS, 9.26 mV)
   * - full-load power, standard cells at TT
     - 12.065 mW
     - 12.354 mW (3.600 mW clock)
   * - idle and half duty
     - 4.7%, 56.7%
     - 3.1%, 55.4%
   * - mutants caught (all, control)
     - 93.3%, 85%
     - 93.3%, 80%

The worst setup path runs from a matcher's lookup valid to the read data
of the control registers (``u_csr.resp_rdata_q[7]``), as in r05.
The final layout has 21,268 standard cells (tree, repair and tie cells
included) and the six macros.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``8406980``::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks on the same layout all passed (16 chains and 5,625 flops
flushed, the four-state check from power-up, 98.9% of 5,633 flops gated,
1.4% SLVT, the keep-out clear, the clock trees, and the power ratios), each
failed on its bad input, and the floorplan check found 0 faults in the
final DEF.

What failed or went unchecked
-----------------------------

* Six mutants survived this draw, 2 of 30 and 4 of 20. Four were among
  the survivors before; two are new terms of the R3-3 change (the sign
  buffer's read enable stuck at 1, and ``macro_open`` stuck at 1 in the
  label buffer's write enable). The sign-off reads the RTL without
  assertions, so the new gate rules cannot catch them there;
  ``make hand-mutants`` shows each one caught by an assertion. The control
  share fell from 85% to 80%, still above the 70% bar.
* The bench can no longer see the core's own reset at the 11th ``clk``
  edge, since the core stops at the 2nd and nothing reaches it before it
  leaves reset.
* Paths through the macros rest on typical-only views with a 10% derate
  and are estimates.
