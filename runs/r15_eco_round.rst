r15: the ECO round kept for release 1.2
=======================================

Run
---

``make eco-final`` at commit ``612ffb5`` on release 1.1's final database,
then ``signoff run signoff/witherite_psm_eco.toml --only
logic,timing,layout,decks``, and at commit ``093222e`` ``make
eco-own-checks`` and ``make eco-hand-mutants`` on the same layout. Since
run r14 the round keeps every port buffer and feeds a changed output's new
cone into the buffer's input.

A round at commit ``b485c56`` passed the same sign-off groups but had let
repair size the 101 copied NOR gates down to ``NOR2xp33``, which the
layout's dont-use list bars: the round did not set the list, as the stock
stages do. With the list set, the gates stay ``NOR2x1`` and the symbol paths
gained 24 ps at SS.

The patch's cone
----------------

The cone search found 256 changed cones, the 256 bits of ``sym_data``, and
no register input. Synthesis maps the mask in two forms, so the round
copied:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 155 ``AND2x2``
     - ``sym_valid`` (before its port buffer) AND the old bit (before its
       port buffer)
   * - 101 ``NOR2x1``
     - the data register's ``QN`` NOR an inverted ``sym_valid``
   * - 4 inverters
     - ``sym_valid`` for the NOR gates, in four groups
   * - 6 buffers (repair)
     - ``sym_valid``'s net, which gained 159 loads

Repair sized only new cells (244 of them to another Vt, 4 to another size)
and buffered only nets that touch them. No start cell moved or was
removed. The 101 inverters that fed the port buffers of the NOR bits now
drive nothing and stay where they were.

Nets rerouted
-------------

624 nets were routed again, and the sign-off's ``frozen`` check counts the
same 624: the 256 nets that fed the port buffers, the 260 copied cells'
outputs, the 101 register outputs that the NOR gates read, ``sym_valid``'s
net and the repair buffers' 6. ``scripts/eco_nets.py`` found no other net
whose wires changed, so the router moved no neighbour in this round.

.. list-table:: Wire of the rerouted nets, um
   :header-rows: 1

   * - Layer
     - Release 1.1
     - ECO
   * - M2
     - 218.4
     - 382.1
   * - M3
     - 435.8
     - 590.0
   * - M4
     - 129.4
     - 122.3
   * - M5
     - 120.9
     - 181.7
   * - M6
     - 28.0
     - 155.0
   * - M7
     - 37.4
     - 156.7

Every routing layer from M2 to M7 changed, so this is an all-layer ECO.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - ECO (r15)
   * - Setup at SS (func), hold at FF and SS
     - +64.5, +9.7, +34.6 ps
     - +64.5, +9.7, +34.6 ps
   * - Worst symbol path at SS, round's extraction
     - +289.7 ps
     - +95.7 ps (``sym_valid_q`` to ``sym_data[253]``)
   * - Shift setup at SS
     - +2,065 ps
     - +2,065 ps
   * - Worst slew
     - 263 ps
     - 263 ps
   * - Standard-cell power, sign-off (own check)
     - 10.233 mW (10.210 mW)
     - 10.267 mW (10.244 mW)
   * - Half duty, idle (own check)
     - 56.0%, 3.3%
     - 56.0%, 3.3%
   * - IR drop
     - 0.79% (5.51 mV)
     - 0.79% (5.51 mV)
   * - Cells added, removed, moved
     - 
     - 266, 0, 0

The worst symbol path now starts at ``sym_valid``'s register, a
``SDFHx1`` that the round may not resize, and runs through the old
inverter, a copied inverter, a repair buffer, a copied ``NOR2`` and the
port buffer (the round's own report at SS)::

   217.87 ^ u_mapper.sym_valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   316.75 ^ u_mapper.sym_valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   360.24 v rebuffer944/Y (INVx3_ASAP7_75t_R)
   429.24 ^ eco12_cell_67/Y (INVx4_ASAP7_75t_R)
   529.16 ^ load_slew4217/Y (BUFx3_ASAP7_75t_R)
   563.24 v eco12_cell_258/Y (NOR2x1_ASAP7_75t_R)
   612.85 v output515/Y (BUFx2_ASAP7_75t_R)
   614.88 v sym_data[253] (out)

Results
-------

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PARTIAL witherite_psm-eco (not signed off): 22 passed;
   not applicable: antenna

The own checks passed on the ECO layout, the four-state check with
``sym_data`` as an item (0 faults over 617 cycles from power-up). ``make
eco-hand-mutants`` caught the mask stuck open with
``sym_data_zero_without_valid``; the inverted mask first stopped the bench
on a wrong word with no assertion firing, so the patch gained
``word_passes_while_valid``, which caught it (2 of 2). The power check of
the sign-off in this run used the bench copy of its time, before the
patched bench; run r16 is the recorded sign-off with it.
