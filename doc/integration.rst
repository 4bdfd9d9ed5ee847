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
block of ``make final`` and reads each one back.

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

Power
-----

Supplies enter on the M9 straps, which are the block's power pins.
The requirement allows 3% of static drop per rail for the whole path from
the bump to the cells.
We budget half of that, 1.5%, to the block's own grid from its M9 pins to
the cells, and leave the other 1.5% to the chip grid and bumps above it.
The sign-off's IR check of run r12 found 0.79% (5.51 mV) at full load, the
larger of the two rails (release 1.0, run r06: 1.32%, 9.26 mV, on ``VSS``).

The IR analysis takes the power that the sign-off's power check measured on
the ``workload`` bench run: 44.59 mW in run r12, of which 10.23 mW is the
standard cells and 34.35 mW the six macros.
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
     - 10.210 mW
     - 2.485 mW
     - 100%
   * - half duty (``half``, a 64-cycle gap after each frame)
     - 5.715 mW
     - 1.575 mW
     - 56.0% (at most 60%)
   * - idle (``idle``, enabled with no payload)
     - 0.338 mW
     - 0.268 mW
     - 3.3% (at most 15%)

These are the power check of run r12 (``make own-checks``). Release 1.0
took 12.354 mW at full load (3.600 mW in the clock tree), 6.843 mW at half
duty and 0.389 mW idle (run r06). The sign-off's own power check gives
10.23 mW of standard cells at full load in run r12 (12.38 mW in r07).
Sixteen slices take 163.4 mW of standard cells at full load, 34.3 mW less
than with release 1.0.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
5 ns.
No chain mixes ``clk`` and ``ctrl_clk`` flops.
