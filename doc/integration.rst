Integration notes
=================

``witherite_psm`` is delivered as a hardened ASAP7 block with its GDS, LEF
abstract, SS and FF Liberty views, netlist, SPEF and SDC.
Sixteen copies make one mapper.
These notes give what the chip top must provide and what it may assume.

Clocks
------

``ctrl_clk`` must be ``clk`` divided by two, with its rising edges aligned
with every other ``clk`` rising edge at the block's pins.
The two pins share no clock path inside the block.
We time every crossing between them within one ``clk`` cycle with 40 ps of
extra uncertainty for setup and hold, so the skew between the two pins, as
delivered by the chip's clock tree, must stay within 40 ps at every corner.
Control requests and responses cross as toggles through two-flop
synchronizers, so a larger skew can delay an access but never repeats or
loses one.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and may be driven
separately.
Inside the block each pin clears catch flops at once and is then
resynchronized on each clock that it reaches, for its assertion as well as
its release, so it needs no timing at the chip level and a pulse of any
width is taken.
The readies fall a few edges after the pin and the logic behind them is
reset later still, which relies on ``ctrl_clk`` running at half the rate
of ``clk``, as the specification has it.
At power-up both pins must be held low together for at least eight
``ctrl_clk`` cycles with both clocks running.
What each reset does alone is given in the interface note, section
"Resets".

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

Port delays count from the mean clock arrival at the block's registers, so
the chip top should balance its tree to the block's clock pin and read the
block's insertion from its Liberty views.

Power
-----

Supplies enter on the M9 straps, which are the block's power pins.
The requirement allows 3% of static drop per rail for the whole path from
the bump to the cells.
We budget half of that, 1.5%, to the block's own grid from its M9 pins to
the cells, and leave the other 1.5% to the chip grid and bumps above it.
The macros' IR figures use 1.8 mW per ``fakeram_256x64`` and 2.4 mW per
``fakeregfile_128x64`` at full rate.

Keep-out
--------

A 24 x 24 um area, centred 40% of the width in from the west edge and 40% of
the height in from the south edge, holds no cells and no wiring on M1 to
M5, for this quadrant's thermal and supply sensor.
The chip may route over it on M6 and above.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
5 ns.
No chain mixes ``clk`` and ``ctrl_clk`` flops.
