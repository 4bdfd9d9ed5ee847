r08: where the power of release 1.0 goes
========================================

Run r08 measured the released layout before any change for power. It ran the
own power check on the final layout of commit ``c563a13`` (tag ``v1.0``,
the layout of runs r06 and r07) with the table of each cell's power
switched on::

   python3 scripts/power_ratios.py --def build/flow/final/witherite_psm.def \
     --netlist build/flow/final/witherite_psm.v --instances full.instances.tsv
   python3 scripts/power_breakdown.py --instances full.instances.tsv \
     --netlist build/flow/final/witherite_psm.v

The power check gave 12.354 mW of standard cells at full load, TT, over
the ``workload`` run's window (37,111.8 to 39,451.6 ns), as in run r07.
The table sums to the same 12.354 mW. The sign-off's own table
(``power/instances.tsv`` of run r07) gives 12.378 mW, with the same shares
by kind and unit to within 0.01 mW. It has no capacitance columns, so the
wire and pin split below comes from the own table only.

How the breakdown counts
------------------------

* Kind: a clock buffer is any cell on the clock network between a clock
  port and the registers, other than a clock gate; a flop is a register;
  the rest is combinational logic.
* Unit: a register goes to the unit in its name. A clock cell goes to the
  unit of the registers that it clocks, and a logic cell to the unit of the
  registers or macros that its output reaches first. A cell that reaches
  several units, none with 90% of its sinks, counts as shared.
* Switching power splits into wire and pin power in the ratio of the wire
  and pin capacitance of the nets that the cell drives.

By kind
-------

.. list-table:: Full load, TT, mW (run r08)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching, wire
     - Switching, pins
     - Total
     - Share
   * - Flops
     - 5,633
     - 4.307
     - 0.292
     - 0.713
     - 5.314
     - 43.0%
   * - Clock buffers
     - 370
     - 1.712
     - 0.501
     - 0.916
     - 3.135
     - 25.4%
   * - Clock gates
     - 360
     - 0.200
     - 0.060
     - 0.196
     - 0.466
     - 3.8%
   * - Combinational
     - 14,905
     - 1.527
     - 0.659
     - 1.251
     - 3.439
     - 27.8%
   * - All
     - 21,268
     - 7.747
     - 1.512
     - 3.075
     - 12.354
     -

Leakage is 0.020 mW in all. Internal power is 63% of the total, pin power
25% and wire power 12%.

By unit
-------

.. list-table:: Full load, TT, mW (run r08)
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Flops
     - Combinational
     - Total
     - Share
   * - Parity accumulator
     - 1.322
     - 0.052
     - 2.539
     - 0.390
     - 4.303
     - 34.8%
   * - Gearbox
     - 0.291
     - 0.096
     - 0.768
     - 0.757
     - 1.911
     - 15.5%
   * - Mapper
     - 0.372
     - 0.065
     - 0.690
     - 0.370
     - 1.496
     - 12.1%
   * - Parity hold register
     - 0.023
     - 0.012
     - 0.314
     - 0.974
     - 1.323
     - 10.7%
   * - Matchers (4)
     - 0.427
     - 0.137
     - 0.332
     - 0.222
     - 1.118
     - 9.1%
   * - Systematic buffer
     - 0.271
     - 0.034
     - 0.248
     - 0.152
     - 0.705
     - 5.7%
   * - Shared (clock trunk, logic of several units)
     - 0.268
     - 0.014
     - 0
     - 0.373
     - 0.655
     - 5.3%
   * - Ingress
     - 0.036
     - 0.015
     - 0.205
     - 0.108
     - 0.364
     - 2.9%
   * - Sign pipe
     - 0.026
     - 0.033
     - 0.113
     - 0.008
     - 0.180
     - 1.5%
   * - Parity control, ports, reset synchronizers, AXI4-Lite slave,
       control registers, top
     - 0.101
     - 0.008
     - 0.105
     - 0.085
     - 0.297
     - 2.4%

What the table shows
--------------------

1. Flops (43%) cost what their clocks cost. The simulator's activity of the
   ``workload`` run gives 2,122 of the 5,633 flops clocked in an average
   cycle: the parity accumulator's 1,024 in every word, the gearbox at 97%,
   the mapper at 82%, the matchers at 7%. A scan flop clocked with still
   data takes 1.39 uW (the reset synchronizers' flops); one whose data
   moves about half the time takes 1.9 to 2.5 uW. The Liberty view of
   SDFHx1 gives its clock pin 0.51 fJ an edge at a 5 ps slew and 0.50 fJ at
   80 ps, so a sharper or slower clock edge changes little. Flop power falls
   only where fewer flops are clocked, or their data moves less.
2. The clock network (29%) is 3.60 mW, and its internal power (1.91 mW) is
   larger than what its wires and pins take (1.67 mW). The tree is built of
   BUFx12f under a BUFx24 root, and the tree builder puts a root cell at the
   head of every gated branch: 46 BUFx24 take 0.732 mW and 322 BUFx12f take
   2.401 mW. Per the Liberty views, BUFx12f takes about 2.8 times the
   internal energy of BUFx4f an edge, and BUFx24 twice that of BUFx12f. The
   parity accumulator alone has 13 BUFx24 and 72 BUFx12f, which switch with
   every word (1.32 mW) for 1,024 flops, about 14 flops a leaf cell.
3. The parity hold register's logic (0.974 mW) is the dual-diagonal solve:
   its XOR network reads the accumulator, so its 1,024 outputs change with
   every word, while the hold register takes them once a frame (one cycle in
   64). No cell choice or placement removes that; only the RTL can, by
   having the solve read a held copy of the syndromes.
4. Wire power is 1.51 mW in all, 0.56 of it on clock nets. Placement for
   shorter high-activity nets can reach only part of that.
5. Leakage (0.020 mW at TT) leaves nothing to win by threshold voltage
   alone; sizing down helps only through the smaller cells' internal and
   pin power.

The attempts follow from items 3, 2 and 1 with 4, in that order: the solve
behind a hold register of syndromes (RTL), a clock tree built for power, and
sizing with the workload's activity priced in.
