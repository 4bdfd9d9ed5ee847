Integration notes
=================

``witherite_psm`` is delivered as a hardened ASAP7 block with its GDS, LEF
abstract, SS and FF Liberty views, netlist, SPEF, the SDC of each mode at
each speed grade, and the measured standard-cell power of each grade.
Sixteen copies make one mapper.
From release 2.2 the block comes in three layouts.
Revision C has the outline of release 1.4.
Revision D is a compact derivative of the same RTL for a slot at least 15%
smaller, with the same ports, pin edges and pin order.
Revision E is derivative 1P for a chip whose memory set has single-port
SRAMs only, a drop-in for revision C's slot with the same outline and pin
shapes.
A top takes one of them, and each serves two speed grades from its one GDS,
with the core clock at 1.125 GHz or at 1.25 GHz.
All three have the same ports, function and constraints.
These notes give what the chip top must provide and what it may assume.
Figures named with a run come from that run's record in ``runs/``.

Speed grades
------------

A chip top takes the functional SDC of its own grade.
Everything else in the hand-off serves both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - ``clk``
     - ``ctrl_clk``
     - SDC
   * - ``func``, 1.125 GHz grade
     - 888.889 ps
     - 1777.778 ps
     - ``witherite_psm_func_1125.sdc``
   * - ``func``, 1.25 GHz grade
     - 800 ps
     - 1600 ps
     - ``witherite_psm_func_1250.sdc``
   * - ``shift``, both grades
     - 5 ns
     - 5 ns
     - ``witherite_psm_shift.sdc``

The two functional files differ only in the two periods.
Uncertainty, OCV, port delays, drivers and loads are the same at both
grades, since the port delays are the neighbours' and do not scale with our
clock.
Every revision is built and signed off with the same constraint files, and
the configurations of one grade take the same grade file, with its periods
and goals.
A top therefore takes the SDC of its grade, whichever revision it places.
The specification, section "Speed grades", gives the targets of each grade.

Views
-----

``make handoff`` writes the views of each revision's final block into a
folder of its own and reads each one back.
Revision C's views are in ``build/handoff/``, revision D's in
``build/handoff_d/`` and revision E's in ``build/handoff_e/``, under the
same file names.

Revision C is a new layout from the RTL with release 1.4's outline, pins
and abstract, so a top that placed release 1.4 takes it as it is.
``make compare-abstract`` builds release 1.4 from its commit
(``ABSTRACT_REF``, by default ``af74f91``) in a folder of its own and
requires the outline, every pin and pin shape to be equal and every
obstruction of release 1.4 to be kept.

Revision D has a smaller outline, so its abstract is held to revision C's
instead.
``make compare-revisions`` requires the same pin names and directions, on
the same edges and layers, in the same order along each edge.
It fails on two symbol pins that have swapped places
(``make compare-revisions-bad``).

Revision E takes revision C's slot, so ``make compare-revisions`` holds its
abstract to revision C's in full: the macro's name, class, origin and size,
and every pin's direction, use and shapes.
The obstructions would differ with the macros, and the comparison lists by
layer the area that either abstract obstructs and the other leaves free.
The abstract obstructs every layer over the whole outline, so both lists
are empty (run r39).
It fails on a pin moved by 0.144 um.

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
     - the final stage, with scan flops, spare cells, clock trees and
       repair cells
   * - SPEF
     - ``witherite_psm_SS.spef``, ``witherite_psm_FF.spef``
     - one extraction of the routed DEF with the platform's extraction rules
   * - Liberty
     - ``witherite_psm_SS.lib``, ``witherite_psm_FF.lib``
     - a timing model of the routed block with that SPEF, each corner in a
       session with only that corner's cell libraries loaded
   * - SDC
     - ``witherite_psm_func_1125.sdc``, ``witherite_psm_func_1250.sdc``,
       ``witherite_psm_shift.sdc``
     - each mode's constraints as the routed block reads them, the
       functional mode once for each grade
   * - power
     - ``power.rst``
     - each grade's standard-cell power at full load and its idle and
       half-duty shares, from the grade's own power check on the final
       layout

The platform has a single set of extraction rules, so both SPEF files hold
the same extraction.
The Liberty models come from the functional constraints without their
driving cells, so that no arc counts the driver of a port twice.
We write each corner in its own session because, with both loaded, the fast
model took the slow clock-to-output times and would hide hold misses at the
top.
The models are timed at 800 ps.
Their port arcs do not depend on the period, so the same two models serve
both grades.
The read-back fails when a functional SDC does not give its grade's two
periods, or when ``power.rst`` lacks a grade (``make handoff-check-bad``).

The macros have typical timing views only.
We derate them by 10% at both corners, so every path into or out of an SRAM,
in the sign-off and in both Liberty models, is an estimate.

Floorplan
---------

Each revision's outline is fixed, revision C's since the RTL freeze and
revision D's since its trial layout (run r35).
Revision E has revision C's outline, keep-out and pins.
Every core is inset 1.08 um on each side.
The specification, sections "Compact derivative, revision D" and
"Single-port derivative 1P, revision E", derives the derivatives'
outline and floorplan.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Revision C
     - Revision D
   * - die
     - 127.332 x 102.060 um, 12,995.5 um2
     - 117.558 x 93.960 um, 11,045.8 um2
   * - core
     - 125.172 x 99.900 um
     - 115.398 x 91.800 um
   * - sensor keep-out, die coordinates
     - x 38.933 to 62.933 um, y 28.824 to 52.824 um
     - x 35.023 to 59.023 um, y 25.584 to 49.584 um

All revisions put the same pins on the same edges and layers, and
revision E's pin shapes are revision C's.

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
     - north, M5
     - over the east fifth of the edge in revisions C and E, over the
       control region east of the SRAM row in revision D
   * - supplies
     - M9 straps
     - ``VDD`` and ``VSS``

Revision D keeps the order of the pins along each edge and fits each edge's
span to its smaller outline.
Its payload pins stay below y 50.88 um, the bottom of its SRAM row, where
no macro obstruction lies against the west edge.
Its north pins keep revision C's spacing and move west by 9.792 um.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 15 20 15

   * - Edge
     - Pins
     - Revision C span, um
     - Revision C spacing
     - Revision D span, um
     - Revision D spacing
   * - west
     - 130
     - 15.468 to 55.824
     - about 0.31 um
     - 1.600 to 49.800
     - about 0.37 um
   * - east
     - 257
     - 6.300 to 95.772
     - about 0.35 um
     - 5.800 to 88.170
     - about 0.32 um
   * - north
     - 152
     - 101.868 to 125.388
     - mostly 0.096 um
     - 92.076 to 115.596
     - as revision C

Signals route on M1 to M7 and the grid uses M1, M2, M5, M8 and M9.
The LEF abstract obstructs M1 to M9 over the whole block, so the chip top
routes no signal over it.
Release 1.0's abstract did not: it obstructed only the block's own shapes
and left 10% (M1) to 91% (M8) of each layer's outline free (review finding
R4-4). A top that routed signals through those gaps must move them.
From release 1.1 on, every signal pin stands where release 1.0 put it, on
the same layer with the same shape, and revision C keeps them there, so a
top that placed release 1.0 takes revision C's abstract as it is
(``make compare-abstract``).
Revision E's macros differ from revision C's inside the outline only: its
four single-port banks stand in two columns east of the keep-out and south
of the SRAM row, where revision C has its two register files.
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
The tree is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
   * - ``clk``
     - 207 to 230 ps, mean 219 ps
     - 127 to 145 ps, mean 136 ps
     - 24 ps over 5,577 sinks
   * - ``ctrl_clk``
     - 212 to 216 ps, mean 215 ps
     - 120 to 124 ps, mean 121 ps
     - 4 ps over 133 sinks

These are the clock-tree check of run r32 (``make own-checks``), arrivals
at the register clock pins with propagated clocks and extracted wires,
without the constraints' derates. The port registers lie within 11 ps of
the mean arrival at SS. Release 1.1's means at SS were 222 ps for ``clk``
and 221 ps for ``ctrl_clk`` (run r12), so a top balanced to those is within
6 ps of the new means.

The table is revision C's.
Revision D's tree is built with the same settings, and in run r35 its
largest ``clk`` insertion at SS was 223.2 ps with 22.1 ps of skew, on the
flow's extraction.
Its Liberty views in ``build/handoff_d/`` carry its insertion.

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
   :widths: 18 12 14 24 16 16

   * - Ports
     - Clock
     - Outside delay
     - Load and driver assumed
     - Inside, 1.125 GHz
     - Inside, 1.25 GHz
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - 462 ps
     - 373 ps
   * - ``sym_*``
     - ``clk``
     - 355 ps
     - 2 fF (the pulse shaper abuts)
     - 507 ps
     - 418 ps
   * - ``s_axil_*``
     - ``ctrl_clk``
     - 890 ps
     - ``BUFx2_ASAP7_75t_R``, 8 fF
     - 861 ps
     - 683 ps

The inside budget is the period less the outside delay and the 27 ps of
setup uncertainty.
The outside delays, loads and drivers are the same for both revisions.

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
  frame in a row and the frame latency (13 cycles at k = 88, 12 at the
  other rates) are those of release 1.1.

Release 1.1 held the last word between frames, which the shaper filtered as
a constant level on every lane.

The word is masked by ``sym_valid``'s register after the output register,
as in release 1.2, so each ``sym_data`` pin is driven through an AND gate
and its port buffer. A register that loaded zeros instead would drive the
pins straight, but could not keep the rule from a random power-up state
(run r20). Release 1.3 laid the mask out afresh with repair working to a
tighter budget on the symbol port (run r21), and revision C keeps that
setting. In the hand-off models, at the smallest clock slew and load of
their tables, the arcs of the earlier releases were:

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

Release 1.4 changed no path to the symbol port and gave release 1.3's arcs.
``make handoff`` holds the port arcs of both models to each grade's inside
budget (``scripts/port_arcs.py``): the slowest ``sym_data`` or
``sym_valid`` arc, ``s_axis_tready``'s, the slowest AXI4-Lite output's, and
the largest setup time of the payload inputs and of the AXI4-Lite inputs.
At 1.25 GHz the budgets are 418 ps for the symbol port, 373 ps for the
payload port and 683 ps for the AXI4-Lite port.
In release 2.0 (run r33) the slowest arcs at SS are 361.9 ps for
``sym_data`` (322.9 ps the fastest of the 256), 329.9 ps for ``sym_valid``
and 348.1 ps for ``s_axis_tready``; at FF 212.1, 204.6 and 192.6 ps.
The arcs count from the block's clock pins, so each holds its own
register's clock insertion, which the constraints, counted from the
registers' mean clock arrival, leave out.
The flow's ECO therefore reads every output's arc from a model of the
routed block written as the hand-off writes its own, holds it 5 ps inside
its budget at 1.25 GHz (the symbol port 45 ps inside), and fails when an
arc of any port is left over its budget.
These arcs are revision C's.
``make handoff`` holds the models of revisions D and E to the same budgets,
and the README's results table gives their arcs.

Control software
----------------

Bit 3 of ``STATUS`` is ``strobe_error``, from release 1.4.
It is set by every write that the slice executes with partial strobes, at
any address and in any state, and such a write still completes with SLVERR
and has no other effect.
Writing ``STATUS`` with all four strobes and bit 3 set clears it.
The core reset clears it and a control reset alone keeps it.
Release 1.3 and earlier read bit 3 as 0, and software that never issues a
partial write sees 0 in every release.
Note that software which clears the sticky bits by writing all ones to
``STATUS`` clears ``strobe_error`` as well.
Release 2.0 builds the bit in the RTL, where release 1.4 built it from spare
cells, and its rules are unchanged.
The interface note, section "Registers", gives them.

Power
-----

Supplies enter on the M9 straps, which are the block's power pins.
The requirement allows 3% of static drop per rail for the whole path from
the bump to the cells.
We budget half of that, 1.5%, to the block's own grid from its M9 pins to
the cells, and leave the other 1.5% to the chip grid and bumps above it.

The IR analysis takes the power that the sign-off's power check measured on
the ``workload`` bench run at the grade's period.
The macros' share is their own Liberty power at the workload's activity
plus the locked 1.8 mW for each ``fakeram_256x64`` and 2.4 mW for each
``fakeregfile_128x64``, so the drop rests on more macro power than the
requirements' 12 mW (review finding R4-1).
At 1.25 GHz each macro's analysed power must also reach the grade's own
figure, 2.0 mW for a ``fakeram_256x64`` and 2.67 mW for a
``fakeregfile_128x64``, because the drop is local and a total says nothing
about one macro (review finding RC-3). ``make macro-power`` reads that
grade's IR run and fails below those figures.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run r32
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - static drop, worst rail
     - 0.78% (5.48 mV, on ``VDD``)
     - 0.87% (6.08 mV, on ``VDD``)
   * - macro power in the analysis, all six
     - 34.36 mW
     - 36.73 mW
   * - each ``fakeram_256x64``
     - 4.90 to 4.96 mW
     - 5.22 to 5.29 mW
   * - each ``fakeregfile_128x64`` (sign, label buffer)
     - 6.22, 8.45 mW
     - 6.62, 9.10 mW

Revision E has eight macros: the four matcher SRAMs, two
``fakeram7_128x64`` label banks and two ``fakeram_32x46`` sign banks.
Its configurations add 2.4 mW for each label bank, the requirements'
figure for a 128x64 macro, and 0.43 mW for each sign bank, 2.4 mW scaled
by its 1,472 bits against 8,192; the macro-power check holds them to 2.67
and 0.48 mW at 1.25 GHz.
The single-port set's locked limits give the 2.4 mW to
``fakeram7_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Revision E, run r44
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - static drop, worst rail
     - 0.87% (``VDD``)
     - 0.97% (``VDD``)
   * - macro power in the analysis, all eight
     - 34.76 mW
     - 37.06 mW
   * - each ``fakeram_256x64``
     - not read
     - 5.22 to 5.29 mW
   * - each ``fakeram7_128x64`` (label banks)
     - not read
     - 5.81, 5.81 mW
   * - each ``fakeram_32x46`` (sign banks)
     - not read
     - 2.21, 2.21 mW

Revision E's macros take 0.40 mW more in the analysis than revision C's at
1.125 GHz (34.76 against 34.36 mW in run r44), and its drop stays below the
budget for the block's own grid.

Standard-cell power is measured on the final netlist with extracted
parasitics at the typical corner (TT, 0.70 V, 0 C), from the switching
activity of three bench runs at the grade's period (full load, ``workload``
at k = 88 with the source always valid; half duty, ``half`` with a 64-cycle
gap after each frame; idle, ``idle`` enabled with no payload).
Macro power is not included.
``power.rst`` in the hand-off gives each grade's figures from its own power
check on the final layout.
The figures below are revision C's.
Revisions D and E's come from the same checks on their final layouts, in
``build/handoff_d/power.rst`` and ``build/handoff_e/power.rst`` and in the
README's results table. Revisions D and E's drop analyses follow the same
rules with their own configurations.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - full load, own check
     - 10.491 mW, of which 2.626 mW clock
     - 11.644 mW, of which 2.914 mW clock
   * - half duty, own check
     - 6.021 mW, 57.4% (at most 60%)
     - 6.682 mW, 57.4% (at most 60%)
   * - idle, own check
     - 0.653 mW, 6.2% (at most 15%)
     - 0.723 mW, 6.2% (at most 15%)
   * - full load, sign-off's power check
     - 10.516 mW
     - 11.671 mW

These are run r32. The own check is held to 11.12 mW at 1.125 GHz and
12.356 mW at 1.25 GHz, and the sign-off's power check to 11.14 and
12.38 mW.

Sixteen slices take 168.3 mW of standard cells at full load at 1.125 GHz
and 186.7 mW at 1.25 GHz (run r32).
Release 1.4 took 10.519 mW at full load with an idle share of 6.6%, of which
0.173 mW came from spare flops that clocked in every cycle.
From release 2.0 the spare flops take no clock edge in operation (section
"Spare cells").

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
5 ns, at either grade.
No chain mixes ``clk`` and ``ctrl_clk`` flops.
The spare flops end the chains, after the functional flops of each strip,
and shift with them, since ``scan_en`` opens every spare group's clock gate.
In revision C the chains are 129 to 372 flops long, 5,696 in all, of which
70 are spares, and the scan flush shifted every chain in run r32.
In revision D the 16 chains are 125 to 371 flops long, 5,686 in all, of
which 60 are the spare flops of its 30 groups, and the scan flush shifted
every chain in run r35.
The spare maps below give each spare flop's chain and place.

Spare cells
-----------

The layout holds spare groups for metal-only changes, named
``spare_gNN_<role>``. Each holds 2 INV, a BUF, 2 NAND2, 2 NOR2, an AOI22,
an OAI22, an XOR2, two SDFH scan flops and an ICG, with a TIELO and a TIEHI.
Every gate input and the flops' data are tied to the group's own tie cells,
so a metal change lifts one input at a time.
Each revision places the groups with the same mix, so that every register
lies within 25 um (Manhattan) of a whole group on its own clock, and the
number of groups follows that reach.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision C, run r31
     - Revision D, run r35
     - Revision E, run r39
   * - groups
     - 35 (70 spare flops in the chains, run r32)
     - 30, of which one on ``ctrl_clk`` (450 cells)
     - 35, of which two on ``ctrl_clk`` (525 cells)
   * - farthest register from a whole group, ``clk``
     - 22.30 um
     - 22.36 um
     - 22.95 um
   * - farthest register from a whole group, ``ctrl_clk``
     - 18.58 um
     - 13.28 um
     - 17.12 um

In revision D each SRAM channel serves two matchers and holds one group.

From release 2.0 the clock gate of a spare group takes its domain's
synchronized reset as enable: the active-high reset of ``u_core_reset_sync``
for a ``clk`` group and of ``u_ctrl_reset_sync`` for a ``ctrl_clk`` group.
It is low in operation, so an unused group's flops take no clock edge at
full load or idle, and they load their tied-low data while their domain is
in reset.
The gate's test enable is on ``scan_en``, so every group is open in shift.
Release 1.3 and 1.4 tied the enable high and clocked the spare flops in
every cycle.

A metal-only change uses a spare by cutting its inputs from the tie net and
wiring them to the new signals; a used flop is already on a chain.
To start a group's clock, the change moves the gate's ``ENA`` pin from the
reset net to the group's own TIEHI (``spare_gNN_tiehi``).
A group whose flops are not used keeps its enable.
A flop taken out of a chain's tail must be replaced there by a wire from the
flop before it, so that the chain stays whole.

The maps below are generated from each revision's final layout.
``make spare-map`` writes "Spare-cell map of revision C", and ``make
spare-map LAYOUT_REVISION=D`` and ``LAYOUT_REVISION=E`` write those of
revisions D and E.

.. include:: spare_map.rst

.. include:: spare_map_compact.rst

.. include:: spare_map_1p.rst
