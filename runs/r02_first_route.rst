r02: first routed layout and the first sign-off groups
======================================================

Synthesis now keeps every register by name and polarity, and gave 16,800
cells and 5,613 flops with the settings of this run. Why the first run
counted 23,243 cells was not traced, since the flow's synthesis settings
changed between the two runs. The layout was carried through the clock tree, routing
and the GDS, and the sign-off command was run on it. It was stopped after
the timing and layout groups, because the RTL and flow fixes below made a
new layout necessary.

Sign-off lines
--------------

::

   FAIL  structure    4 of 6 items passed
         fail constant_output: ... s_axil_bresp[0], s_axil_rresp[0]
         fail unread_input: ... s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  parasitics   0 of 3 items passed
         fail SS: 80 of 21492 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed

Diagnosis and fixes
-------------------

* The response bit 0 is constant and address bits 1:0 are unread by the
  interface note's own rules. They are listed under ``[[allow]]`` with that
  reason.
* The level-1 tables and the sign pipe were unpacked arrays written under
  one clock gate per entry, which the sign-off's RTL reader collects into a
  memory with 64 write clocks that it cannot map. Each entry is now a
  register of its own in its generate block, and the bench passes
  unchanged.
* The scan port buffers and delay cells were named after the port with its
  brackets (``scan_in[0]_buffer``), which extraction writes as a bus bit in
  the middle of a name, so 80 nets lost their parasitics. They are now named
  without brackets (``scan_in_0_buffer``).

Figures
-------

Setup WNS +143 ps and hold WNS +7.6 ps in sign-off timing at SS and FF, no
router DRC. The clock tree check of the project's own scripts read a
largest ``clk`` insertion of 300.5 ps at SS against the planned 300 ps, and
``ctrl_clk`` 165 ps earlier than ``clk`` at the crossing registers.
