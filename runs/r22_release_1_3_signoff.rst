r22: recorded sign-off of release 1.3
=====================================

Run r22 built commit ``1c45870`` with ``make signoff
SIGNOFF_FLAGS=--record``: the flow from synthesis to the GDS with the
symbol-port margin of run r21, the whole sign-off, the own checks and their
bad inputs, and the floorplan check of the final layout. The sign-off took
15 minutes after the flow's 13.

The own power check stopped with ``invalid command name "NULL"``: a spare
gate's output has no net, and the timer returns ``NULL`` for it. Commit
``cc8ad84`` skips such pins, and the own checks ran again on the same
layout and passed, as did their bad inputs.

Verdicts
--------

::

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed

``record`` wrote 20 rows to ``runs/signoff.csv``. The lock check passed
with the locked bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - Release 1.2 (r16)
   * - setup at SS; hold at SS, FF
     - +74.9 ps; +30.7, +10.3 ps
     - +64.5 ps; +34.6, +9.7 ps
   * - shift setup at SS
     - +1,969 ps
     - +2,065 ps
   * - worst port path, ``sym_data`` at SS
     - +224.4 ps
     - +95.7 ps (the round's extraction)
   * - standard-cell power (sign-off; own full, half, idle)
     - 10.542 mW; 10.518 mW, 57.7%, 6.6%
     - 10.267 mW; 10.244 mW, 56.0%, 3.3%
   * - IR drop
     - 0.97% (6.81 mV, ``VSS``)
     - 0.79%
   * - cells after synthesis; standard cells in the layout
     - 18,090; 22,180 (21,655 without spares)
     - 18,090; 21,966
   * - cell area
     - 3,852.7 um2
     - 3,789.7 um2
   * - clock insertion, skew (own check, SS)
     - 233.1 ps, 19.0 ps
     - 230.3 ps
   * - coverage; mutants
     - 100%, 100%; 93.3%, 80%
     - the same

Own checks
----------

::

   scan_flush: PASS 16 chains, 5695 flops, 129 to 372 long, 2817 of 2817
   shifted bits as expected
   x_check: PASS 9 control outputs, sym_data and the enables of 6 macros on
   the netlist and the rtl, 0 faults
   clock_gated_share: PASS 98.9% of 5703 flops behind clock gates
   slvt_share: PASS 1.3% of 22180 standard cells SLVT
   power_full_mw: PASS 10.518 mW of standard cells at full load
   power_ratios: PASS idle 6.6%, half 57.7% of 10.518 mW at full load
   clock_trees: PASS largest insertion at SS 233.1 ps, skew 19.0 ps on clk

The floorplan check found 0 faults on the final DEF: 35 spare groups whole,
every ``clk`` register within 22.73 um and every ``ctrl_clk`` register
within 13.96 um of a whole group on its clock, no spare cell on a barred
place, and none of 21,584 cells with outputs driving nothing.

``make spare-figures`` gives, with and without the 525 spare cells:
22,180 and 21,655 standard cells, 57.8% and 57.2% utilization, 5,703 and
5,633 flops (98.9% gated either way), 10.518 and 10.346 mW at full load.
``make handoff`` passed its nine read-backs, ``make compare-abstract``
found the abstract equal to release 1.2's, and the slowest arcs at SS are
372.7 ps (``sym_data``) and 354.8 ps (``sym_valid``), as in run r21.
