Integration notes
=================

``witherite_psm`` is delivered as a hardened ASAP7 block with its GDS, LEF
abstract, SS and FF Liberty views, netlist, SPEF and SDC.
Sixteen copies make one mapper.
These notes give what the chip top must provide and what it may assume.
Figures named with a run come from that run's record in ``runs/``.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed
block and reads each one back.
Release 1.3 is a new layout (revision B) with spare cells. Its abstract is
release 1.2's, which was release 1.1's: the same outline, pins, pin shapes
and obstructions (``make compare-abstract`` against a build of
``b28ea08``), so a top that placed either takes it as it is.

Release 1.4 is a metal-only change on release 1.3's routed block, and every
view now comes from that ECO layout.
Its abstract is release 1.3's, so a top that placed release 1.3 takes it as
it is: ``make compare-abstract`` against a build of ``47fc1cc`` found the
outline, the 541 pins and their 578 shapes equal and every obstruction
kept (run r28).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File
     - Source
   * - GDS
     - ``witherite_psm.gds``
     - the final stage's GDS merge of the routed block
   * - LEF abstract
     - ``witherite_psm.lef``
     - the routed database, written in the SS session, every layer that
       the block uses obstructed over the whole outline
   * - netlist
     - ``witherite_psm.v``
     - the final stage, with scan flops, clock trees, repair and ECO cells
   * - SPEF
     - ``witherite_psm_SS.spef``, ``witherite_psm_FF.spef``
     - one extraction of the routed DEF with the platform's extraction rules
   * - Liberty
     - ``witherite_psm_SS.lib``, ``witherite_psm_FF.lib``
     - a timing model of the routed block with that SPEF, each corner in a
       session with only that corner's cell libraries loaded
   * - SDC
     - ``witherite_psm_func.sdc``, ``witherite_psm_shift.sdc``
     - the two modes' constraints as the routed block reads them

The platform has a single set of extraction rules, so both SPEF files hold
the same extraction.
The Liberty models come from the functional constraints without their
driving cells, so that no arc counts the driver of a port twice.
We write each corner in its own session because, with both loaded, the fast
model took the slow clock-to-output times and would hide hold misses at the
top.

The macros have typical timing views only.
We derate them by 10% at both corners, so every path into or out of an SRAM,
in the sign-off and in both Liberty models, is an estimate.

Release 1.4 adds, moves and resizes no cell, and its wiring is confined to
M1 to M5 and V1 to V4.
Comparing the two GDS files layer by layer (``make eco-masks``) gives eight
changed masks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Release 1.4 against release 1.3
   * - M2, M3, M4, M5
     - changed
   * - V1, V2, V3, V4
     - changed
   * - M1, V5 to V9, M6 to M9
     - unchanged
   * - base layers
     - unchanged

Floorplan
---------

The outline was frozen with the RTL.
The die is 127.332 x 102.060 um (12,995.5 um2), and the core is
125.172 x 99.900 um, inset 1.08 um on each side.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Pins
     - Edge and layers
     - Note
   * - ``s_axis_*``
     - west, M4 and M6
     - payload and its handshake
   * - ``sym_*``
     - east, M4 and M6
     - in lane order, for the pulse shaper that abuts
   * - ``clk``, ``ctrl_clk``, resets, ``s_axil_*``, test and scan
     - north, M5 and M7
     - over the east fifth of the edge
   * - supplies
     - M9 straps
     - ``VDD`` and ``VSS``

Signals route on M1 to M7 and the grid uses M1, M2, M5, M8 and M9.
The LEF abstract obstructs M1 to M9 over the whole block, so the chip top
routes no signal over it.
Release 1.0's abstract did not: it obstructed only the block's own shapes
and left 10% (M1) to 91% (M8) of each layer's outline free (review finding
R4-4). A top that routed signals through those gaps must move them.
From release 1.1 on, every signal pin stands where release 1.0 put it, on
the same layer with the same shape, so a top that placed release 1.0 takes
the new abstract as it is (``make compare-abstract``).
The sensor keep-out is 24 x 24 um, centred 40% of the width in from the west
edge and 40% of the height in from the south edge.
It holds no cells and no wiring on M1 to M5.
The block's own M6 and M7 signals and its M8 and M9 straps may cross it.

Clocks
------

``ctrl_clk`` must be ``clk`` divided by two, from the same source, with its
rising edges aligned with every other ``clk`` rising edge at the block's
pins.
The two pins share no clock path inside the block.
We time every crossing between them within one ``clk`` cycle with 40 ps of
extra uncertainty for setup and hold, so the skew between the two pins, as
delivered by the chip's clock tree, must stay within 40 ps at every corner.
Control requests and responses cross as toggles through two-flop
synchronizers, so a larger skew can delay an access but never repeats or
loses one.

Port delays count from the mean clock arrival at the block's registers, so
the chip top should balance its tree to the block's clock pins with the
insertion below, which the Liberty views carry too.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
   * - ``clk``
     - 205 to 230 ps, mean 222 ps
     - 123 to 143 ps, mean 138 ps
     - 26 ps over 5,512 sinks
   * - ``ctrl_clk``
     - 218 to 223 ps, mean 221 ps
     - 122 to 131 ps, mean 128 ps
     - 6 ps over 127 sinks

These are the clock-tree check of run r12 (``make own-checks``), arrivals
at the register clock pins with propagated clocks and extracted wires.
Release 1.0's were 212 to 236 ps (mean 225 ps) for ``clk`` and 216 to
220 ps (mean 219 ps) for ``ctrl_clk`` at SS; a top balanced to those is
within 3 ps of the new means.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and may be driven
separately.
Inside the block each pin clears catch flops at once and is then
resynchronized on each clock that it reaches, for its assertion as well as
its release, so it needs no timing at the chip level and a pulse of any
width is taken.
The readies fall at the 3rd edge of their clock after the pin, and the core
is reset at the 11th ``clk`` edge.
That order relies on ``ctrl_clk`` running at exactly half the rate of
``clk``, because the AXI4-Lite readies fall on ``ctrl_clk`` and must be low
before the core's reset.
At power-up both pins must be held low together for at least eight
``ctrl_clk`` cycles with both clocks running.
In a four-state simulation of the chip, the block's control outputs and
macro enables are unknown only up to the 3rd edge of their clock after the
pins fall (the 4th ``ctrl_clk`` edge for the AXI4-Lite responses).
The interface note, section "Resets", gives every edge and what each reset
does alone.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Clock
     - Outside delay
     - Load and driver assumed
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``sym_*``
     - ``clk``
     - 355 ps
     - 2 fF (the pulse shaper abuts)
   * - ``s_axil_*``
     - ``ctrl_clk``
     - 890 ps
     - ``BUFx2_ASAP7_75t_R``, 8 fF

Symbol port
-----------

The pulse shaper that abuts the slice filters ``sym_data`` in every cycle.
From release 1.2 it may rely on these:

* ``sym_data`` is all zeros in every cycle in which ``sym_valid`` is low:
  in gaps between frames at any duty, from the edge at which a frame's last
  word leaves, from the 3rd ``clk`` edge of a core reset, after
  ``CTRL.enable`` is cleared, and at power-up from the 3rd ``clk`` edge with
  both reset pins low, when ``sym_valid`` is known low.
* A control reset alone changes neither ``sym_valid`` nor ``sym_data``.
* Symbol words while ``sym_valid`` is high, their order, the 64 words of a
  frame in a row, the throughput and the 13-cycle latency are those of
  release 1.1.

Release 1.1 held the last word between frames, which the shaper filtered as
a constant level on every lane.

The word is masked by ``sym_valid``'s register after the output register,
as in release 1.2, so each ``sym_data`` pin is driven through an AND gate
and its port buffer. A register that loaded zeros instead would drive the
pins straight, but could not keep the rule from a random power-up state
(run r20). Release 1.3 lays the mask out afresh, and its repair works to a
tighter budget on the symbol port (run r21). In the hand-off models, at the
smallest clock slew and load of their tables, the arcs are:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Slowest arc from ``clk``, ps
     - SS 1.1
     - SS 1.2
     - SS 1.3
     - FF 1.1
     - FF 1.2
     - FF 1.3
   * - ``sym_data``
     - 344.5
     - 369.0
     - 372.7
     - 193.6
     - 205.9
     - 202.7
   * - ``sym_valid``
     - 363.8
     - 444.8
     - 354.8
     - 199.8
     - 240.5
     - 201.8

Every arc fits the 534 ps that the 355 ps outside budget leaves inside the
block at SS (the sign-off's ``slack`` group).
Release 1.4 changes no path to the symbol port, so its models must give
release 1.3's arcs (``make eco-port-arcs``).
In run r28 every arc was within 0.01 ps, the models' printing step, of
release 1.3's: 47 of the 257 arcs at SS and 18 at FF are one step slower,
which we take to come from the extraction of the new wires nearby, and the
slowest arcs are unchanged (372.7 and 354.8 ps at SS, 202.7 and 201.8 ps at
FF).
``scripts/port_arcs.py`` reads these figures from the models.

Control software
----------------

From release 1.4, bit 3 of ``STATUS`` is ``strobe_error``.
It is set by every write that the slice executes with partial strobes, at
any address and in any state, and such a write still completes with SLVERR
and has no other effect.
Writing ``STATUS`` with all four strobes and bit 3 set clears it.
The core reset clears it and a control reset alone keeps it.
Release 1.3 and earlier read bit 3 as 0, and software that never issues a
partial write sees 0 in every release.
Note that software which clears the sticky bits by writing all ones to
``STATUS`` now clears ``strobe_error`` as well.
The interface note, section "Registers", gives the rules.

Power
-----

Supplies enter on the M9 straps, which are the block's power pins.
The requirement allows 3% of static drop per rail for the whole path from
the bump to the cells.
We budget half of that, 1.5%, to the block's own grid from its M9 pins to
the cells, and leave the other 1.5% to the chip grid and bumps above it.
The sign-off's IR check of release 1.3 found 0.97% (6.81 mV) at full
load in run r22, on ``VSS``, the larger of the two rails (release 1.2, run
r16: 0.79%, 5.51 mV; release 1.0, run r06: 1.32%, 9.26 mV).

The IR analysis takes the power that the sign-off's power check measured on
the ``workload`` bench run: 44.91 mW in run r22, of which 10.54 mW is the
standard cells and 34.37 mW the six macros (44.62 mW and 10.27 mW in
release 1.2's run r16).
The macros' figure is their own Liberty power at the workload's activity
plus the limits' 1.8 mW for each ``fakeram_256x64`` and 2.4 mW for each
``fakeregfile_128x64`` (12 mW for the six), so the drop rests on more macro
power than the requirements' 12 mW (review finding R4-1; 34.40 mW in
release 1.0's run r07).

Standard-cell power was measured on the final netlist with extracted
parasitics at the typical corner (TT, 0.70 V, 0 C), from the switching
activity of three bench runs, each over a window of 2.2 to 2.7 us.
Macro power is not included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load (bench run)
     - Standard cells
     - Clock tree
     - Share of full load
   * - full load (``workload``, k = 88, source always valid)
     - 10.518 mW
     - 2.556 mW
     - 100%
   * - half duty (``half``, a 64-cycle gap after each frame)
     - 6.070 mW
     - 1.760 mW
     - 57.7% (at most 60%)
   * - idle (``idle``, enabled with no payload)
     - 0.695 mW
     - 0.532 mW
     - 6.6% (at most 15%)

These are the power check of release 1.3 in run r22.
On the ECO layout of release 1.4 (run r28) the check gives 10.519 mW at full
load, 6.071 mW at half duty (57.7%) and 0.696 mW idle (6.6%), and the
sign-off 10.543 mW with a drop of 0.97% (6.81 mV on VSS), as for release
1.3. The spare cells' own
rows take 0.173 mW at full load (10.346 mW without them), nearly all of it
the 70 spare flops and their clock gates, which clock in every cycle since
the gates' enables are tied high. The tree that reaches the spare gates
runs at idle too, so idle power rose from release 1.2's 0.338 mW (3.3%),
and half duty from 5.735 mW (56.0%). Release 1.2 took 10.244 mW at full
load and release 1.0 12.354 mW (run r06). The sign-off's own power check
gives 10.54 mW of standard cells at full load in run r22 (10.27 mW in r16,
12.38 mW in r07). Sixteen slices take 168.3 mW of standard cells at full
load.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
5 ns.
No chain mixes ``clk`` and ``ctrl_clk`` flops.

The spare flops end the chains, after the functional flops of each strip,
and shift with them: chain lengths are 129 to 372 flops, 5,695 in
all, of which 70 are spares (123 to 371 without them).
In release 1.4 ``spare_g15_flop0`` holds ``STATUS.strobe_error`` and stays at
place 370 of chain 6, so the chains are unchanged.

Spare cells
-----------

The layout holds 35 spare groups for metal-only changes, named
``spare_gNN_<role>``. Each holds 2 INV, a BUF, 2 NAND2, 2 NOR2, an AOI22,
an OAI22, an XOR2, two SDFH scan flops and an ICG, with a TIELO and a TIEHI.
Every gate input, the flops' data and the gate's enable are tied to the
group's own tie cells, so a metal change lifts one input at a time. The
gate's enable is tied high and its test enable is on ``scan_en``, so an
unused pair of flops loads zeros in every cycle and shifts with its chain.
In release 1.3 every register lies within 25 um (Manhattan) of a whole
group on its own clock.

A metal-only change uses a spare by cutting its inputs from the tie net and
wiring them to the new signals; a used flop is already on a chain. A flop
taken out of a chain's tail must be replaced there by a wire from the flop
before it, so that the chain stays whole.

Release 1.4 uses 11 spare cells: ``nand0``, ``nand1``, ``nor0``, ``nor1``,
``oai0``, ``inv0``, ``inv1``, ``aoi0`` and ``flop0`` of ``spare_g15`` for
the bit and its register, and ``aoi0`` and ``inv0`` of ``spare_g18`` for its
read-back. So 33 of the 35 groups are left whole.
The 25 um reach no longer holds.
After the change the farthest ``clk`` register lies 31.27 um from a whole
group on its clock, and 104 registers lie beyond 25 um.
The ``ctrl_clk`` registers are within 13.96 um.
A later change near those groups must reach further or use the groups'
remaining cells.
The map below is generated from the ECO layout (``make spare-map``) and
marks the cells in use.

.. include:: spare_map.rst
