r10: attempt 2, a clock tree sized for power
=============================================

Cause
-----

Run r08 found the clock buffers' own internal power (1.71 mW) above the
power of the wires and pins that they drive (1.42 mW). Release 1.0 built every
cell of the tree as a BUFx12f and every root, that of each gated branch too,
as a BUFx24. Per the Liberty views, BUFx12f takes about 2.8 times the
internal energy of BUFx4f an edge, and BUFx24 twice that of BUFx12f; most
leaves drove 14 to 20 flops, which a BUFx4f or BUFx6f drives within the slew
limit. After run r09 the clock buffers still took 2.04 mW, 0.96 mW of it
internal.

Fix
---

The tree builder gets a list to size from, by load: BUFx4f, BUFx6f, BUFx8 and
BUFx12f in LVT for the tree, and BUFx12f, BUFx16f and BUFx24 for the roots.
The settings moved into ``flow/clock_tree.mk``, which only the stages from
the tree on take as an input, so that a change to the tree restarts the flow
at the tree (commit ``60e859c``, on top of attempt 1).

Run
---

``make final`` from synthesis, the own power check with the cell table, the
own clock-tree check and ``signoff run --only slack,electrical,clocks`` on
the final layout.

.. list-table:: Before (run r09) and after (run r10), full load, TT
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Standard-cell power
     - 10.434 mW
     - 10.159 mW (-2.6%; -17.8% from r08)
   * - Clock buffers
     - 2.040 mW, 214 cells, internal 0.960 mW
     - 1.830 mW, 368 cells (200 BUFx4f, 124 BUFx6f, 33 BUFx12f, 8 BUFx16f),
       internal 0.691 mW
   * - Clock gates
     - 0.562 mW
     - 0.572 mW
   * - Flops, combinational
     - 4.953, 2.879 mW
     - 4.947, 2.810 mW
   * - Idle, half duty
     - 3.4%, 55.8%
     - 3.2%, 56.1%
   * - Setup at SS, hold at FF, hold at SS (func)
     - +116.4, +8.9, +32.2 ps
     - +111.0, +9.5, +28.1 ps
   * - clk insertion at SS (own check), mean, skew
     - 229.8 ps, 217 ps, 32.0 ps
     - 247.9 ps, 239 ps, 28.9 ps
   * - Port registers from the mean at SS (limit 30 ps)
     - up to 9 ps
     - up to 19 ps
   * - Clock slew at the flops (sign-off)
     - 25.4 ps
     - 25.2 ps

The smaller cells took 0.27 mW of internal power off the tree. They are
more, so the switching power of the tree rose by 0.06 mW with their inputs.
The tree is 18 ps later at SS and stays 52 ps under the limit of 300 ps.
The ``clocks`` group of the sign-off passed 16 of 16 items.

Worst hold paths at FF (func), run r10::

   +9.5 ps  u_mapper.g_output[2].sym_data_q[50] -> u_mapper.g_output[3].sym_data_q[63] (scan input)
   +9.6 ps  u_parity.g_accumulator[10].accumulator_q[11] -> u_parity.g_accumulator[2].accumulator_q[16] (scan input)
   +9.9 ps  u_parity.g_accumulator[6].accumulator_q[32] -> u_parity.g_hold[6].syndrome_q[36] (scan input)

All three are scan-chain hops with no cell on the data path.

Verdict: kept.
