r09: attempt 1, the parity solve behind a hold register of syndromes
=====================================================================

Cause
-----

Run r08 found 0.974 mW in the logic of the parity hold register: the
dual-diagonal solve, whose XOR network read the accumulator. The accumulator
changes with every systematic word, so the solve's 1,024 outputs changed with
every word too, while the hold register took them once a frame, one cycle in
64. No cell choice or placement removes switching of logic whose inputs
switch; only the RTL can give the solve still inputs.

Fix
---

Commit ``9353715`` changes the parity encoder alone. The hold register now
takes the accumulator's syndromes on the edge after word 63, where it took
the solved parity before, and the solve reads the hold register. The hold
register is loaded on the same edge under the same clock gate, and the parity
signs reach the mapper in the same cycle, so the ports see the same values in
the same cycles: frame latency stays 13 cycles. The solve now lies between
the hold register and the mapper's sign register, where it lay between the
accumulator and the hold register. The register, its gate and the rule
assertion were renamed (``g_hold``, ``syndrome_q``,
``syndrome_held_without_valid``).

Run
---

``signoff run --only design,bench`` on the RTL: 14 of 14 and 16 of 16 items
passed (throughput 36 dimensions a ns, frame latency 13 cycles). ``make
final`` built the layout from synthesis with the flow of release 1.0, and the
own power check with the cell table ran on it, then
``signoff run --only slack,electrical,clocks``.

.. list-table:: Before (run r08, release 1.0) and after (run r09), full load, TT
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Standard-cell power
     - 12.354 mW
     - 10.434 mW (-15.5%)
   * - Clock buffers
     - 3.135 mW (370 cells, 46 BUFx24)
     - 2.040 mW (214 cells, 12 BUFx24)
   * - Clock gates
     - 0.466 mW
     - 0.562 mW
   * - Flops
     - 5.314 mW
     - 4.953 mW
   * - Combinational
     - 3.439 mW
     - 2.879 mW
   * - Logic of the parity hold register (the solve)
     - 0.974 mW
     - 0.069 mW
   * - Parity accumulator, clock buffers
     - 1.322 mW
     - 0.691 mW
   * - Idle, half duty
     - 3.1%, 55.4%
     - 3.4%, 55.8%
   * - Setup at SS, hold at FF, hold at SS (func)
     - +89.8, +8.3, +32.4 ps
     - +116.4, +8.9, +32.2 ps
   * - clk insertion at SS, skew (own check)
     - 235.5 ps, 23.2 ps
     - 229.8 ps, 32.0 ps
   * - Synthesized cells
     - 16,870
     - 18,029

Three causes moved the figure, and the table separates them:

* The solve: 0.905 mW less in its logic, as the fix intended.
* The flops: their switching power fell from 1.005 to 0.666 mW. The
  accumulator's outputs no longer drive the solve's XOR gates, only the hold
  register's inputs and the accumulator's own logic.
* The clock tree: 1.10 mW less in the clock buffers. The solve joined each
  accumulator bit to the same bit of the other three rows, and placement
  spread each 64-flop group of the accumulator over a mean half-perimeter of
  90.3 um (release 1.0's placed layout). Without that pull the groups span
  67.6 um, and the tree builder drives each group from its own clock gate
  (ICGx5) through BUFx12f leaves, where release 1.0 had ICGx2 gates under a
  BUFx24 each. The group spans were measured on the placed DEFs of both
  layouts.

Synthesis maps the solve and the sign select differently now: 740 fewer
XNOR2 and 1,410 more inverters, with more AND2 and AO221, 1,159 more cells in
all (the limit is 42,000). The final layout has 21,888 standard cells against
21,268.

Worst hold paths at FF (func), run r09::

   +8.9 ps  u_parity.g_accumulator[11].accumulator_q[63] -> u_parity.select_q[12] (scan input)
   +9.4 ps  u_sysbuf.word_signs_q[15] -> u_sign_pipe.g_stage[2].sign_q[6] (scan input)
   +10.0 ps u_parity.g_accumulator[8].accumulator_q[53] -> u_parity.g_accumulator[4].accumulator_q[10] (scan input)
   +10.0 ps u_parity.g_accumulator[8].accumulator_q[27] -> u_parity.g_hold[8].syndrome_q[27] (scan input)

All four are scan-chain hops with no cell on the data path.

Verdict: kept. The goal of 11.12 mW is met by this attempt alone, and every
figure that was read stayed within its limit. The whole verification runs
again in the recorded sign-off (run r12).
