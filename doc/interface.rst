Witherite-PSM interface
=======================

``witherite_psm`` is one transmit slice of the probabilistic-shaping mapper.
It takes a 128-bit payload stream on ``clk``, shapes it into PS-64QAM
amplitude labels, adds the rate-5/6 LDPC parity as sign bits and drives 32
lanes of 8-bit symbols a cycle.
It is configured over a 32-bit AXI4-Lite port on ``ctrl_clk``.
This note gives everything that is seen at the ports and registers.
The function itself (bit order, lookup, code and mapping) is defined in the
specification, sections "Data path" and "LDPC code".

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.889 ps (1.125 GHz grade) or 800 ps (1.25 GHz
       grade). See the specification, section "Speed grades".
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. May fall and rise at any time. See
       "Resets" for when each port and unit sees it.
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 1777.778 ps or 1600 ps, twice the period of ``clk``.
       Divided by two from ``clk`` upstream,
       with its rising edges aligned with every other ``clk`` rising edge at
       the pins.
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - Control reset, active low. May fall and rise at any time. See
       "Resets".
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Payload word. Bit 0 is the first bit of the stream.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Payload valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Payload ready, driven straight from a flop. Low after the 3rd ``clk``
       edge once ``rst_n`` falls (see "Resets").
   * - ``sym_data``
     - out
     - 256
     - ``clk``
     - Symbols. Lane ``l`` is ``sym_data[8l+7:8l]``, two's complement.
       All zeros in every cycle in which ``sym_valid`` is low (release 1.2;
       release 1.1 held the last word).
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - Symbol valid. There is no ready: the pulse shaper always takes.
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``ctrl_clk``
     - Write address (byte address, bits 1:0 ignored).
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - Write address handshake.
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - Write strobes. Registers are written whole, so only ``4'hF`` is
       accepted (see below).
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - Write data handshake.
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - Write response: ``2'b00`` OKAY or ``2'b10`` SLVERR.
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - Write response handshake.
   * - ``s_axil_araddr``
     - in
     - 16
     - ``ctrl_clk``
     - Read address (byte address, bits 1:0 ignored).
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - Read address handshake.
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - Read response: ``2'b00`` OKAY or ``2'b10`` SLVERR.
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - Read response handshake.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation. 1 in scan modes, where both reset
       synchronizers are bypassed and ``rst_n`` and ``ctrl_rst_n`` act
       directly.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation. 1 in scan shift, where every clock gate is
       forced on and the scan flops shift.
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``ctrl_clk``
     - Scan chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 on
       ``ctrl_clk``. Not read in functional operation.
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``ctrl_clk``
     - Scan chain outputs. Not defined in functional operation.

Payload input
-------------

The payload port is an AXI4-Stream slave without ``tlast``, ``tkeep`` or
``tuser``.
A word is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high.
The stream is a bit stream, ``s_axis_tdata[0]`` first, and it carries no
frame marker.
Frames start on word boundaries, so the first word accepted after a reset
or after ``CTRL.enable`` is set from 0 starts a frame.

``s_axis_tready`` is high only while ``CTRL.enable`` is 1 and the core is out
of reset.
It is also low while the slice holds enough bits for the coming allotments
(the throttle, see the specification, section "Gearbox").
With the source always valid at any rate the slice still consumes one
allotment of ``4b + 16`` bits every cycle, where ``b`` is the chunk size of
the current rate.
A source may hold ``s_axis_tvalid`` low at any time, and words may arrive in
any pattern of stalls and bursts.

Symbol output
-------------

Every frame gives 64 consecutive symbol words, with ``sym_valid`` high for 64
cycles in a row.
Frames leave in the order in which their payload arrived.
There is no back-pressure.
The frame latency, from the cycle of the handshake of a frame's last payload
word to the first cycle of ``sym_valid`` of that frame, is at most 24 cycles
when the source has no stalls within the frame.

From release 1.2, ``sym_data`` is all zeros in every cycle in which
``sym_valid`` is low: between frames, at any duty, in the cycles of a core
reset, after ``CTRL.enable`` is cleared and from power-up.
It is zero from the same ``clk`` edge at which ``sym_valid`` falls, so the
first cycle after a frame's last word, or after a frame cut by a core
reset, is already zero.
At power-up it is known zero no later than ``sym_valid`` is known low (after
the 3rd ``clk`` edge with both reset pins low).
A control reset alone does not touch the symbol stream.
Symbol words while ``sym_valid`` is high are unchanged.

Release 1.1 and earlier held the last symbol word on ``sym_data`` while
``sym_valid`` was low, and left its value before the first symbol word after
power-up undefined.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Release
     - ``sym_data`` at the port
   * - 1.0, 1.1
     - Holds the last symbol word while ``sym_valid`` is low. Driven from
       the output register.
   * - 1.2
     - Zero while ``sym_valid`` is low. The output register ANDed with
       ``sym_valid``'s register, added by an ECO on release 1.1's layout.
   * - 1.3
     - As release 1.2, in a new layout with spare cells.
   * - 1.4
     - As release 1.3.
   * - 2.0
     - As release 1.3, in a new layout (revision C).

Throughput at full load is 64 symbol words of 32 real dimensions for every
64 cycles, that is 36 real dimensions a nanosecond at 1.125 GHz and 40 at
1.25 GHz.

Control port
------------

The control port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit
data, without protection ports.
Bits 1:0 of both addresses are ignored.
The slave serves one access at a time:

* It accepts the write address and the write data independently, in either
  order or together.
  ``s_axil_awready`` and ``s_axil_wready`` are high while the slave is idle
  and their channel has not yet been taken.
* It accepts a read address while no access is in progress, also in the
  cycle in which it takes the first half of a write, or both halves.
  While one half of a write is held, ``s_axil_arready`` is low.
  A read taken together with part of a write is queued, and is started
  after the write's response handshake, so the write is served first.
* A response is held until its handshake.
  ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low from
  the acceptance of an access until its response handshake completes,
  except the ready of a write's untaken half while a read is queued behind
  that write.

``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` change only with a
response on their own channel (``s_axil_bresp`` with a write response,
``s_axil_rresp`` and ``s_axil_rdata`` with a read response), and are 0 after
a control reset.

Every request crosses to ``clk`` and is executed there.
A read that returns after a write to the same register returns the written
value, since accesses never overlap.

A write whose ``s_axil_wstrb`` is not ``4'hF`` completes with SLVERR.
From release 1.4 it sets ``STATUS.strobe_error``, whatever its address and
whatever the state of the slice, and has no other effect.
An access to an address that is not in the map completes with SLVERR, a read
returns 0, and ``STATUS.addr_error`` is set, whatever the strobes.
An access to an "idle only" register while the slice is busy sets
``STATUS.busy_error``, whatever the strobes (see below).
So a partial write to an unmapped address sets ``addr_error`` and
``strobe_error``, and one to an idle-only register while the slice is busy
sets ``busy_error`` and ``strobe_error``.
A write with partial strobes to any other register sets ``strobe_error``
alone.
Release 1.3 and earlier set no bit for such a write.

A register read takes 7 ``ctrl_clk`` cycles from the read address handshake
to ``s_axil_rvalid``, and a write 7 cycles from the handshake that completes
it to ``s_axil_bvalid``.
A read of an SRAM half takes 9.
These figures are for information: the master must wait for the response.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5750534D``
     - Identification ("WPSM"). Writes are ignored and complete with OKAY.
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``. Other bits read 0.
   * - ``0x0008``
     - ``STATUS``
     - RO, W1C
     - ``0x00000001``
     - Bit 0 ``idle``. Bit 1 ``busy_error`` (sticky). Bit 2 ``addr_error``
       (sticky). Bit 3 ``strobe_error`` (sticky, from release 1.4), set by
       every write with partial strobes. Bits 31:16 ``frames``. Writing 1 to
       bit 1, 2 or 3 with all four strobes clears it. Other bits read 0 and
       ignore writes.
   * - ``0x000C``
     - ``RATE``
     - RW, idle only
     - 0
     - Bits 1:0 ``rate``: 0, 1, 2, 3 select k = 88, 96, 104, 112 payload
       bits per 64-amplitude block, that is chunk size b = 11, 12, 13, 14.
   * - ``0x0010``
     - ``CONFIG``
     - RO
     - ``0x00000020``
     - Bits 7:0 ``lanes`` (32). Writes are ignored and complete with OKAY.
   * - ``0x0100`` + 4i, i = 0 to 7
     - ``LEVEL[i]``
     - RW, idle only
     - none
     - Bits 7:0: the two's-complement level that a lane drives for the index
       i = {sign, label}, with the sign in bit 2 and the label in bits 1:0.
   * - ``0x1000`` + 256j + 4e, j = 0 to 3, e = 0 to 63
     - ``L1[j][e]``
     - RW, idle only
     - none
     - Bits 7:0: entry e of matcher j's level-1 table, {``sel_a`` [7:5],
       ``rev_a`` [4], ``sel_b`` [3:1], ``rev_b`` [0]}.
   * - ``0x8000`` + 2048j + 8w, j = 0 to 3, w = 0 to 255
     - ``SRAM[j][w].lo``
     - RW, idle only
     - none
     - Bits 31:0 of word w of matcher j's level-2 table. A write loads the
       staging register. A read returns bits 31:0 of the stored word.
   * - ``0x8004`` + 2048j + 8w
     - ``SRAM[j][w].hi``
     - RW, idle only
     - none
     - Bits 63:32 of the word. A write stores {write data, staging register}
       as word w. A read returns bits 63:32 of the stored word.

Every other address in the 64 KB space is not in the map.
Bits of a register that are not listed read 0.
Table entries without a reset come up unknown: software loads them before
it sets ``CTRL.enable``.

``STATUS.idle`` is 1 when ``CTRL.enable`` is 0 and no frame is in the slice.
``STATUS.frames`` counts frames whose last symbol word has left, modulo
65,536.

``STATUS.strobe_error`` is set by every write that the core executes with
``s_axil_wstrb`` other than ``4'hF`` (see "Control port").
It is cleared by a write to ``STATUS`` with all four strobes and bit 3 of the
data set.
A partial write to ``STATUS`` sets it and clears nothing, whatever its data,
so no single access both sets and clears the bit.
The core reset clears it and a control reset alone leaves it.
A partial write that a reset ends with SLVERR, or abandons, may or may not
have set it, just as such a write may or may not have taken effect (see
"Resets").
Release 1.3 and earlier read bit 3 of ``STATUS`` as 0.
Nothing else at the ports or in the registers changed in release 1.4, and
release 2.0 changes nothing at the ports or in the registers.
Release 1.4 built the bit from spare cells on release 1.3's layout; from
release 2.0 it is a register of the control unit's RTL, with the same
rules.

The staging register of the SRAM window is shared by the four matchers.
A write to any ``.hi`` address stores the value that the most recent
``.lo`` write left there, whichever word or matcher that write addressed.
The staging register has no reset and keeps its contents through either
reset, as the tables do, so a ``.hi`` write after a core reset stores the
``.lo`` half written before it.
It is unknown at power-up until the first ``.lo`` write.

Access rules while busy
~~~~~~~~~~~~~~~~~~~~~~~

``RATE``, ``LEVEL``, ``L1`` and ``SRAM`` (marked "idle only") are accessed only
while ``STATUS.idle`` is 1.
A read or a write to any of them while ``STATUS.idle`` is 0 completes with
SLVERR, has no effect (a read returns 0) and sets ``STATUS.busy_error``.
So a control access never meets a data-path read of the same table or SRAM:
the data path reads the tables and SRAMs only while a frame is in the slice,
and then ``STATUS.idle`` is 0.
``ID``, ``CTRL``, ``STATUS`` and ``CONFIG`` are accessible at any time.

Enable
------

Setting ``CTRL.enable`` starts acceptance.
Clearing it stops acceptance at once: no word is accepted after the write
response has been issued.
A frame is complete once its last payload word has been accepted, even
while its last allotments are still in the gearbox.
Complete frames drain and leave as usual.
A frame of which only some words have been accepted is discarded, with the
word in the input register, its bits in the gearbox, its lookups in flight
and the part of it already written further down, before ``STATUS.idle``
rises or a new enable takes a word.
``STATUS.idle`` rises once the last complete frame has left.
``STATUS.idle`` rises at most 10 ``clk`` cycles after the later of the
write response that cleared ``CTRL.enable`` and the last symbol word of the
last complete frame.
The next enable starts a new frame with the next accepted word.
Setting ``CTRL.enable`` again while frames drain resumes acceptance at once,
and the next word starts a new frame.
``RATE`` and the tables can be changed only once ``STATUS.idle`` is 1.

Resets
------

The two resets act independently.
A reset pin may fall at any time, and a pulse of any width is seen.
Every ready is driven straight from a flop, so it changes only at a rising
edge of its port's clock, and the master and the slave always see the same
handshakes.
The readies fall first, and the logic behind a port enters reset only once
they are low, so no port accepts a transfer while the logic behind it is in
reset.

Edges are counted from the first rising edge of the named clock after the
pin changes.
A ready that is low "after" an edge may still complete a handshake at that
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rst_n`` low (core reset)
     - ``ctrl_rst_n`` low (control reset)
   * - ``s_axis_tready``
     - low after the 3rd ``clk`` edge
     - unchanged
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - low after the 3rd ``ctrl_clk`` edge
     - low after the 3rd ``ctrl_clk`` edge
   * - core logic
     - in reset from the 11th ``clk`` edge
     - keeps running
   * - control slave
     - takes the core reset at the 4th ``ctrl_clk`` edge (see below)
     - in reset from the 4th ``ctrl_clk`` edge
   * - frames in flight
     - flushed, ``sym_valid`` low after the 3rd ``clk`` edge
     - unchanged
   * - control requests reaching the core
     - none executed after the 2nd ``clk`` edge
     - none executed after the 3rd ``clk`` edge, nor answered
   * - macro chip selects, write and read enables
     - low after the 3rd ``clk`` edge
     - unchanged
   * - ``CTRL``, ``RATE``, ``STATUS``
     - reset values
     - unchanged
   * - ``LEVEL``, ``L1``, SRAM contents, staging register
     - kept
     - kept

Because ``ctrl_clk`` is ``clk`` divided by two, the 3rd ``ctrl_clk`` edge
comes no later than the 6th ``clk`` edge, so the AXI4-Lite readies are low
at least four ``clk`` cycles before the core enters reset.
A payload word accepted after ``rst_n`` falls belongs to a frame that the
reset flushes.

The core stops well before its reset.
Once the core's port closes at the 2nd ``clk`` edge, it executes no control
request, and ``sym_valid`` falls at the 3rd edge, so that a frame whose words
are leaving is cut there (``sym_data`` then reads zero; release 1.1 held
the last word).
From the 3rd edge every macro's chip select, write enable and read enable
is low, so no macro takes an access at the 4th edge or later; an access that
the core started before its port closed reaches its macro by the 3rd edge.
The SRAM and table contents that the reset keeps are therefore never
touched by a core in an unknown state.

After a pin rises, the logic behind it leaves reset at the 5th edge of its
clock and the readies may rise from the 6th.
From the 6th ``ctrl_clk`` edge after the later of the two pins rises, the
AXI4-Lite readies follow "Control port", so they rise at that edge unless an
access is still in progress.
A core reset, once started, runs to the 11th ``clk`` edge even when
``rst_n`` rises earlier, so after a short pulse the core takes its reset at
the 11th edge after the fall and leaves reset at the 5th edge after the rise
or at that 11th edge, whichever is later.
The AXI4-Lite readies need both resets released, and in either case the
core has left reset by the 6th ``ctrl_clk`` edge after ``rst_n`` rises.
At power-up both reset pins must be held low together for at least eight
``ctrl_clk`` cycles with both clocks running.
Counted from the first edge of each clock with both pins low, these are
known and at their reset values, even in a four-state simulation where
every flop starts unknown:

* ``s_axis_tready``, ``sym_valid`` and every macro enable after the 3rd
  ``clk`` edge;
* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` after the
  3rd ``ctrl_clk`` edge;
* ``s_axil_bvalid``, ``s_axil_rvalid``, ``s_axil_bresp``,
  ``s_axil_rresp`` and ``s_axil_rdata`` (0) after the 4th ``ctrl_clk``
  edge.

They cannot be known earlier.
A reset pin may fall at any time, also inside a flop's setup window, so
only a synchronizer's output, two edges after the pin, may gate logic; an
asynchronous gate on a macro's enable could cut its clock pulse in the
middle of an access.
The macro enables take one edge more, so that an access that the core
started before its port closed still reaches its macro.
Before those edges a four-state simulation shows these signals unknown,
and a macro model may see unknown enables at the first three ``clk``
edges, before any of its contents is written.

A request toggle and its tag both return to 0 on either reset, and the core
never executes a request whose tag is 0.
So a reset of one domain alone, after any number of accesses, never makes
the core execute the last access again.

The slave samples the core reset in a flop at every ``ctrl_clk`` edge, so
that all of its state sees the reset in the same cycle.
A response that the slave takes at the 4th ``ctrl_clk`` edge after
``rst_n`` falls is still issued with its own status, since the core
finished that access before the reset.
An access that has been sent to the core, or is accepted by the 3rd edge,
and is still without its response after the 4th edge completes with SLVERR,
with ``bvalid`` or ``rvalid`` high from the 5th edge.
A read queued behind a write (see "Control port") whose response handshake
comes at the 2nd ``ctrl_clk`` edge after ``rst_n`` falls or later has not
been sent, and is served normally after the write once the core is out of
reset.
One whose write's handshake comes at the 1st edge is sent at the 2nd, and
completes with SLVERR as above.
A write that ends so may or may not have taken effect.
A read that ends so returns 0.
Half of a write (address or data) taken before the core reset stays taken,
and the write completes normally once the other half is accepted after the
reset.

A control reset abandons any access in progress, including one accepted by
the 3rd edge and half of a write that has been taken: the master offers the
whole write again after the reset.
A write that reached the core before the control reset may or may not have
taken effect.
The core takes the control reset from the 4th ``clk`` edge after
``ctrl_rst_n`` falls until the 13th ``clk`` edge after it rises, and at
least until the 13th after the fall.
In that time it executes no request and sends no response, so it drops
every request that the slave sent before its own reset acted, and the
response of an access that it was executing.
Every request carries a tag that its response echoes, so the first access
after a control reset never takes the response of an earlier one.

The first access after either reset ends is served normally.
It may be offered in the first cycle in which the readies are high again.
