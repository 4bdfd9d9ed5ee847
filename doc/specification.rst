Witherite-PSM specification
===========================

Witherite-PSM is one transmit slice of the coherent DSP's probabilistic-shaping
mapper.
It takes a 128-bit payload stream, shapes it into PS-64QAM amplitude labels
with four distribution matchers, protects the labels and uniform sign bits
with a fixed rate-5/6 quasi-cyclic LDPC code, and drives 32 real dimensions a
cycle of 8-bit symbols to the transmit pulse shaper.
It is hardened as one flat ASAP7 block, ``witherite_psm``, with six SRAM
macros.
Each layout serves two speed grades, with the core clock at 1.125 GHz or at
1.25 GHz (see "Speed grades").
From release 2.1 the same RTL has two layouts, revision C at the
requirements' outline and revision D, a compact derivative for a smaller
slot (see "Compact derivative, revision D").
The ports and registers are given in the interface note.
This document defines the function and the implementation plan: data path,
code, pipeline, memories, clocks, power, floorplan and budgets.

Data path
---------

Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Main state
   * - ingress
     - AXI4-Stream slave, ``s_axis_tready`` from a flop predicted two cycles
       ahead, so every accepted word is taken by the gearbox in the next
       cycle and no skid register is needed
     - 1 x 130 flops
   * - gearbox
     - bit buffer, 128-bit insertion shifter, allotment of four chunks of b
       bits and 16 sign bits a cycle
     - 199-bit buffer, fill count
   * - matcher (four)
     - two-level lookup, eight labels a lookup
     - level-1 table 64 x 8 flops, SRAM 256 x 64
   * - systematic buffer
     - two frame slots of labels and signs, written in arrival order, read in
       interleaved order
     - two 128 x 64 two-port macros; in derivative 1P a 128 x 64 label
       bank and a 32 x 46 sign bank for each slot
   * - parity encoder
     - rotating 1,024-bit accumulator, syndrome hold register, dual-diagonal
       solve on the held syndromes
     - 2 x 1,024 flops
   * - mapper
     - pairs labels with signs, level lookup, output register
     - level table 8 x 8, 256 output flops
   * - control
     - AXI4-Lite slave on ``ctrl_clk``, registers and table access on ``clk``
     - about 500 flops

Rates and frames
~~~~~~~~~~~~~~~~

``RATE.rate`` selects k = 88, 96, 104 or 112 payload bits per 64-amplitude
block.
Each lookup takes b = k / 8 = 11, 12, 13 or 14 bits and gives eight labels.
An allotment is A = 4b + 16 bits: one chunk of b bits for each of the four
matchers and 16 sign bits.
The slice takes one allotment a cycle at full rate, so it consumes 60 to 72
payload bits a cycle.

A frame is 64 allotments, that is 64 A = 128 (2b + 8) bits, exactly 2b + 8
payload words (30, 32, 34 or 36).
Frames therefore start on word boundaries.
The first word accepted after a reset, or after ``CTRL.enable`` rises, starts
a frame.

Gearbox
~~~~~~~

The payload is a bit stream with ``s_axis_tdata[0]`` of the first word as
its first bit.
Allotment t of a frame (t = 0 to 63) takes stream bits [tA, (t + 1) A) of the
frame, numbered from the frame's first bit.
Within an allotment, matcher j takes bits [jb, (j + 1) b) as its chunk and
the sign path takes bits [4b, 4b + 16).
Bit i of a chunk or of the sign field is the i-th of its stream bits, so the
earliest bit is the least significant.

The gearbox allots whenever it holds at least A bits.
It takes a word only while the bits that remain after this cycle's
allotment are fewer than A.
With a source that is always valid, this throttle keeps the backlog ahead of
a frame's last word to less than one allotment, which bounds the frame
latency (see "Latency").

Matcher lookup
~~~~~~~~~~~~~~

Matcher j splits its b-bit chunk ``c`` into the SRAM address ``c[7:0]`` and
the prefix ``c[b-1:8]`` (3 to 6 bits), which indexes the matcher's 64-entry
level-1 table.
Prefixes above ``2^(b-8) - 1`` are never used.

A level-1 entry is 8 bits, {``sel_a`` [7:5], ``rev_a`` [4], ``sel_b`` [3:1],
``rev_b`` [0]}.
An SRAM word holds eight fields of 8 bits, field f at bits [8f+7:8f], and a
field holds four 2-bit labels, label n of the field at bits [2n+1:2n].

A lookup gives eight labels, label i at bits [2i+1:2i] of the matcher's
16-bit result:

* labels 0 to 3 are field ``sel_a``, in order n = 0 to 3, or in order n = 3
  to 0 when ``rev_a`` is 1;
* labels 4 to 7 are field ``sel_b``, in the same way with ``rev_b``.

The hardware does not depend on the tables.
The tables make it a matcher, and must be injective: no two chunks of one
rate may give the same 16 label bits.
An entry that selects one field twice cannot meet that at b = 14, so entries
select two different fields.
The model's generator builds a shaped, injective table set for each rate and
proves injectivity by enumerating all 2^b chunks (section "Reference
model").

Label 0 to 3 stands for amplitude 1, 3, 5 and 7.

Systematic word
~~~~~~~~~~~~~~~

Each allotment gives one 80-bit systematic word: bits 0 to 63 are the labels
of matchers 0 to 3 (matcher j at bits [16j+15:16j]) and bits 64 to 79 are
the 16 sign bits, in stream order.
Word t of a frame is the word of allotment t.

LDPC code
---------

The code is a quasi-cyclic code of 6,144 bits, 5,120 systematic and 1,024
parity, with a 4 x 24 base matrix over circulants of size Z = 256.
``P^s`` is the 256 x 256 identity shifted cyclically by s, so that
``(P^s u)[x] = u[(x + s) mod 256]``.

Block columns 0 to 19 are systematic.
Block column c holds, at position 4t + q, bit 4c + q of systematic word t
(q = 0 to 3).
So columns 0 to 15 carry labels and columns 16 to 19 carry uniform signs.
Their shifts are fixed in the table below, generated once by the model's
generator.
Every systematic column has weight 3 or 4, the base matrix has no 4-cycle,
and the systematic shifts of each row are at least 4 apart modulo 256.
The last rule puts the four bits that one column contributes in one word
on four accumulator bits that no other column of that row touches, so each
accumulator bit takes at most one input bit a cycle.

Block columns 20 to 23 are the dual-diagonal parity part.
Column 20 has shift 1 in rows 0 and 3 and shift 0 in row 2.
Columns 21, 22 and 23 form the staircase with shift 0 in rows (0, 1),
(1, 2) and (2, 3).

With the row syndromes ``s_r`` (sum over the systematic columns of row r of
``P^s`` times the column), the parity blocks are

* ``p0 = s0 + s1 + s2 + s3``
* ``p1 = s0 + P^1 p0``
* ``p2 = s1 + p1``
* ``p3 = s2 + p0 + p2``

which satisfy all four rows.

.. include:: ldpc_matrix.rst

Mapping
-------

The mapper emits 64 symbol words for each frame.
Symbol word m (m = 0 to 63) takes its 32 labels from systematic word
``pi(m) = 8 (m mod 8) + floor(m / 8)``, an 8 x 8 transpose.
Its 32 signs are bits 32m to 32m + 31 of the frame's sign sequence, which is
the 1,024 parity bits (``p0`` to ``p3``, bit 0 of each first) followed by the
1,024 uniform sign bits (word 0 bits 64 to 79 first, then word 1, and so on).

Lane l (l = 0 to 31) of symbol word m takes label bits [2l+1:2l] of word
``pi(m)`` and sign bit 32m + l.
It drives ``LEVEL[{sign, label}]`` on ``sym_data[8l+7:8l]``.

From release 1.2 the word leaves through a mask: ``sym_data`` is the output
register ANDed with ``sym_valid``'s register, so it reads zero in every cycle
in which ``sym_valid`` is low, from the edge at which it falls and from
power-up, whatever state the registers start in.
The output register itself still loads only with a mapped word, so the
words while ``sym_valid`` is high are those of release 1.1.
Release 1.1 drove the output register straight to the port, and so held the
last word between frames.
Release 1.2 added the mask by an ECO on the routed block; release 1.3 has
the same logic in a new layout.

An output register that loads zeros whenever ``sym_valid`` is about to fall
would drive each pin straight from a register, but it cannot hold the rule
from an arbitrary power-up state: ``sym_valid``'s register may start low
beside a nonzero word, which the bench's gate-level runs from random states
see at the first edge. The mask by ``sym_valid``'s own register holds it in
every state.

Latency
-------

Latency counts from the handshake of a frame's last payload word to the
first ``sym_valid`` of the frame, with a source that does not stall within
the frame.
It is at most 24 cycles at either speed grade.
Revision C adds no pipeline stage (section "Closing at 800 ps"), so the
stages below are those of release 1.4.

.. include:: pipeline.rst

Reference model
---------------

``model/`` holds a bit-exact reference of the whole slice in Python, from
payload words, rate and tables to symbol words, together with the generator
of the base matrix and of the matcher tables.
The generator checks the base matrix for 4-cycles and for row shifts closer
than 4, and builds shaped tables for every rate whose injectivity it proves
by enumeration.
The test inputs that it writes are in ``tests/cases/``.
From release 1.4 the model also gives the sticky bits of ``STATUS`` and the
response after one access that the core executes, and the sticky bits after
each reset, as a register-level reference of the rules in "Status bits".

Units and their connections
---------------------------

Every unit is one or more modules, one module per file, in ``rtl/``.
The top ``witherite_psm`` holds the units, the reset synchronizers and the
connections below, and no logic of its own beyond the port gating of the
readies.

Every unit on ``clk`` takes ``clk``, ``reset`` (active high, synchronous,
from the core reset synchronizer) and ``scan_en`` (for its clock gates).
The unit on ``ctrl_clk`` takes ``ctrl_clk``, its own ``reset`` from the
control reset synchronizer, and ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - From, to
     - Meaning
   * - ``cfg_enable``
     - csr, all
     - ``CTRL.enable``
   * - ``cfg_rate[1:0]``
     - csr, gearbox and matchers
     - ``RATE.rate``, changed only while idle
   * - ``word_valid``, ``word_data[127:0]``
     - ingress, gearbox
     - the accepted payload word, taken by the gearbox in the next cycle
   * - ``room_if_idle``, ``room_if_accept``
     - gearbox, ingress
     - whether the buffer has room for a word two cycles ahead, without and
       with a word accepted now; the ingress's ready flop follows them
   * - ``alloc_valid``
     - gearbox, matchers and sign pipe
     - an allotment is on ``alloc_chunk`` and ``alloc_sign``
   * - ``alloc_chunk[55:0]``
     - gearbox, matchers
     - chunk j at bits [14j+13:14j], bits b to 13 zero
   * - ``alloc_sign[15:0]``
     - gearbox, sign pipe
     - the allotment's sign bits
   * - ``alloc_abort``
     - gearbox, sign pipe
     - a one-cycle marker, never with ``alloc_valid``: the allotments of the
       frame in progress are void
   * - ``label_valid``, ``label_data[15:0]``
     - matcher j, systematic buffer
     - the eight labels of one lookup; all four matchers run in lock step
   * - ``sw_valid``, ``sw_signs[15:0]``, ``sw_abort``
     - sign pipe, systematic buffer
     - the sign bits and the abort marker, delayed to line up with the
       matchers' labels
   * - ``sw_labels[63:0]``
     - matchers, systematic buffer
     - {matcher 3, ..., matcher 0} ``label_data``
   * - ``word_valid``, ``word_first``, ``word_last``, ``word_abort``,
       ``word_data[79:0]``
     - systematic buffer, parity encoder
     - the systematic word register, with the frame's first and last word
       marked
   * - ``read_valid``, ``read_index[5:0]``
     - systematic buffer, parity encoder
     - the symbol word being read, which selects the parity signs
   * - ``fetch_valid``, ``fetch_index[5:0]``, ``fetch_labels[63:0]``,
       ``fetch_signs[31:0]``
     - systematic buffer, mapper
     - the labels and uniform signs read for one symbol word
   * - ``parity_signs[31:0]``
     - parity encoder, mapper
     - the parity signs of the symbol word (first half of the frame)
   * - ``sym_valid``, ``sym_data``
     - mapper, ports
     - the output register
   * - ``l1_we[3:0]``, ``l1_addr[5:0]``, ``l1_wdata[7:0]``
     - csr, matcher j
     - write of level-1 entry ``l1_addr`` of matcher j
   * - ``l1_rdata_j[7:0]``
     - matcher j, csr
     - entry ``l1_addr`` of matcher j, combinational
   * - ``lvl_we``, ``lvl_addr[2:0]``, ``lvl_wdata[7:0]``
     - csr, mapper
     - write of ``LEVEL[lvl_addr]``
   * - ``lvl_rdata[7:0]``
     - mapper, csr
     - ``LEVEL[lvl_addr]``, combinational
   * - ``ram_ce[3:0]``, ``ram_we``, ``ram_addr[7:0]``, ``ram_wdata[63:0]``
     - csr, matcher j
     - a control access to matcher j's SRAM, one cycle long, only while idle
   * - ``ram_rdata_j[63:0]``
     - matcher j, csr
     - the word read by the last control read, valid from the second cycle
       after the access and held until the next control read
   * - ``front_busy``
     - ingress, gearbox, matchers, csr
     - some bit of a frame or an allotment is held in these units (OR of the
       three units' outputs)
   * - ``back_busy``
     - systematic buffer, parity encoder, mapper, csr
     - some word of a frame is held in these units (OR of the three units'
       outputs)
   * - ``frame_done``
     - mapper, csr
     - one-cycle pulse with the last symbol word of a frame

Clock gates
~~~~~~~~~~~

Every register group (a pipeline stage of one unit, 8 to 64 flops) has its
own clock gate, an instance of ``wpsm_clock_gate`` whose test enable is
``scan_en``.
Each unit has one coarse gate above its fine gates, opened by the upstream
unit's registered valid or by the unit's own stages holding data.
Every enable comes from a registered valid one stage ahead, except at the
interface registers (payload ingress and AXI4-Lite capture), whose gates
take the port's valid and the registered ready.
Data registers load only with their valid, so the operands of the
matchers, the parity network and the mapper hold still while their valid is
low.
Tables load only on their write strobes, through gates opened by those
strobes.
The six macro clocks are gated by their chip enables, and every macro
enable is cut by ``macro_open`` from the 3rd ``clk`` edge of a core reset
(see "Clocks, resets and modes").
A gate whose group holds flops with a reset is forced open while the core
reset (or, on ``ctrl_clk``, the control reset) is asserted, so that the
synchronous reset reaches every flop.

The spare groups' clock gates (integration note, section "Spare cells")
serve no function until a metal-only change uses them.
From release 2.0 their enable is the synchronized reset of their domain,
which is low in operation, so the spare flops take no clock edge at any
load and load their tied-low data while the domain is in reset.
Their test enable is ``scan_en``, as for every other gate, so the spare
flops shift with their chains.

Status bits
~~~~~~~~~~~

The control unit holds ``STATUS`` on ``clk``.
Bits 1 and 2 (``busy_error`` and ``addr_error``) are sticky flags, set by
the faults that the interface note, section "Control port", describes.
Bit 3 ``strobe_error`` is a third sticky flag, added in release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Item
     - Rule
   * - reset
     - 0 after a core reset. A control reset alone leaves it.
   * - set
     - by every write that the core executes with ``s_axil_wstrb`` other
       than ``4'hF``, whatever its address and whatever the state of the
       slice. The write still completes with SLVERR and has no other
       effect, so a partial write to an unmapped address sets bits 2 and 3,
       and one to an idle-only register while the slice is busy sets bits 1
       and 3.
   * - clear
     - by a write to ``STATUS`` with full strobes and data bit 3 set. A
       clearing write has full strobes, so no access both sets and clears
       the bit.
   * - read
     - bit 3 of ``STATUS``. Nothing else at the ports or in the registers
       changes, and bit 3 of every other register reads as in release 1.3.

The bit is ``strobe_error_q`` in the control unit, with a synchronous core
reset.
Release 2.0 takes the control unit exactly as release 1.4's patch left it,
so the register still runs on the ungated ``clk``, outside the unit's clock
gates, where the spare flop that held it in release 1.4 was clocked.
Release 2.1 keeps it there.
Gating it would need its set and clear terms in the status group's enable,
because a partial write to ``CTRL`` while the slice is idle sets bit 3 with
no other event of the group (review finding RE-5).
Release 1.4 built the bit from spare cells on release 1.3's routed block,
and release 2.0 builds it from the RTL like every other register.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Instance
     - Macro
     - Use
   * - ``g_matcher[j].u_matcher.u_ram.u_macro`` (four)
     - ``fakeram_256x64``
     - level-2 table: one read a lookup; control writes and reads only
       while the slice is idle
   * - ``u_sysbuf.u_label_buffer.u_macro``
     - ``fakeregfile_128x64``
     - labels, row {slot, word}: a write every word, a read every symbol
       word
   * - ``u_sysbuf.u_sign_buffer.u_macro``
     - ``fakeregfile_128x64``
     - uniform signs, four words a row under the write mask: a write every
       word, a read every other symbol word in the frame's second half

Each macro sits behind a wrapper whose clock gate passes the macro clock
only with the chip enable (or the write or read enable of the two-port
macros).
The kit ships no correct simulation model for either macro, so the project
has its own in ``sim/``.
A write stores the data, a read gives the old contents, and the read data
holds while no read is made.
The macros have typical timing views only, so the constraints derate them
by 10%.
Their pins are all on one vertical edge on M4, so they are placed upright
(R0 or MY) with that edge facing their logic.
Derivative 1P replaces the two register files by single-port banks
(section "Single-port derivative 1P, revision E").

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Port
     - Period
     - Note
   * - ``clk``
     - ``clk``
     - 888.889 ps or 800 ps
     - core, by speed grade
   * - ``ctrl_clk``
     - ``ctrl_clk``
     - 1777.778 ps or 1600 ps
     - divided by two from ``clk`` upstream, rising edges aligned with every
       other ``clk`` rising edge at the pins

Both are port clocks, created on their ports and timed together.
The control tree is padded at its root to the core tree's insertion at the
crossing registers.
The two pins share no clock path in the block, so the crossings carry 40 ps
more inter-clock uncertainty, for setup and hold, for the skew that
integration may leave between the pins.
A request from the control domain crosses as a toggle that the core acts on
once, and each response crosses back the same way, so no strobe is taken
twice.
The request and response fields are held from before their toggle until
the next one, and are taken only on the synchronized edge.

Each domain has its own active-low reset pin, which may fall at any time.
Four reset synchronizers serve the two pins on the two clocks, since the
AXI4-Lite readies take both resets and the core drops a response while the
control domain is in reset.
In each, the pin clears two catch flops asynchronously, so that a pulse of
any width is seen, and two more flops resynchronize both the assertion and
the release.
Each synchronizer then gives two outputs that change only at its clock's
edges:

* ``port_open`` falls at the 2nd edge after the pin falls, and every ready
  behind it is a flop that takes 0 at the next edge.
* ``reset`` asserts a fixed number of edges after ``port_open`` falls, once
  the readies are low, and is held until the pin has been released through
  all four flops, even when the pulse was shorter.
  ``port_open`` rises one edge after ``reset`` falls.

The delay is one edge on ``ctrl_clk`` and for the core's view of the
control reset.
The core's view of the control reset is then held for eight more ``clk``
edges after its synchronizer releases it, so it lasts from the 4th ``clk``
edge after ``ctrl_rst_n`` falls to the 13th after it rises, and at least to
the 13th after the fall.
The control side takes its reset at the 4th ``ctrl_clk`` edge, which is the
8th ``clk`` edge, and the last request toggle that it launched before then,
or the edge that its reset leaves on the toggle, reaches the core's command
register by the 11th ``clk`` edge.
So the core executes no request that was launched before the control
side's reset acted, and answers none, whatever the pulse width and phase.
The core's own delay is eight ``clk`` edges, because the AXI4-Lite readies
take the core reset on ``ctrl_clk`` and are low after the 3rd ``ctrl_clk``
edge, which is no later than the 6th ``clk`` edge.
The core is then in reset from the 11th ``clk`` edge after ``rst_n`` falls.
It stops earlier, from its ``port_open`` falling at the 2nd edge: the
control registers execute no request, and the mapper's output register
closes, so ``sym_valid`` falls at the 3rd edge.
A flop on ``clk`` delays ``port_open`` by one edge to ``macro_open``, which
every macro wrapper ANDs into its chip select, write enable and read enable,
so no macro takes an access at the 4th edge or later and, at power-up, no
macro enable is unknown after the 3rd edge.
The edge between lets an access that the control registers started before
the port closed reach its macro.
The interface note, section "Resets", gives every edge.
Flops behind the synchronizers use synchronous reset, since no ASAP7 scan
flop has an asynchronous one, and only control state is reset.
A synchronous reset needs a clock edge, so every clock gate whose group
holds reset flops is forced open while its domain's reset is asserted.

The request toggle and its tag return to 0 on either reset, and the core
executes no request whose tag is 0.
The edge that a reset of one domain leaves on the toggle is therefore never
taken as an access, whatever the number of accesses before it.

The bypass of each synchronizer in scan modes is a kit cell, so that
synthesis cannot add a term that lets the pin reach the flops past
``test_mode`` = 0.

The modes are ``func`` and ``shift``.
In ``shift`` both clock ports run at 5 ns, ``test_mode`` and ``scan_en``
are 1, the reset synchronizers are bypassed and every clock gate is forced
on.
There are 16 chains, 15 on ``clk`` and one on ``ctrl_clk``, so no chain
mixes the two clocks.
The scan ports are declared in the RTL with the outputs tied low.
The flow swaps the flops for scan flops after the floorplan and stitches
the chains by location after global placement.

Power
-----

The slice is gated at fine grain, as "Clock gates" above describes.
At idle only the trunk, the coarse gates and leakage draw power.
Power is measured on standard cells from three bench runs (``idle``,
``half`` and ``workload``) on the final netlist with extracted parasitics.
Idle must be at most 15% and half duty at most 60% of the full-load
standard-cell power, and at least 90% of the flops must sit behind clock
gates.
For IR analysis each ``fakeram_256x64`` draws 1.8 mW and each
``fakeregfile_128x64`` 2.4 mW at full rate at 1.125 GHz, and 2.0 mW and
2.67 mW at 1.25 GHz.
The IR check adds the locked 1.8 and 2.4 mW to each macro's own Liberty
power at the workload's activity.
The drop is local, so the 1.25 GHz grade is judged macro by macro: the
analysed power of every ``fakeram_256x64`` must reach 2.0 mW and that of
every ``fakeregfile_128x64`` 2.67 mW.
A configuration cannot raise the locked figures, so a macro that fell short
would be listed pending with its figure.
``make macro-power`` reads each macro's power from the faster grade's IR
run and fails below these figures.

Size
----

LANES is fixed at 32, the largest value that the requirements accept, since
it divides the 2,048 symbols of a frame into whole lookups and the plan's
size estimate stayed below the requirements' 50,000 placed cells.
The RTL is written for 32 lanes only.
The first synthesis of the full design gave about 23,000 cells and 5,500
flops, and after the register and area settings were fixed it gives about
16,800 cells.
Scan, the clock trees, taps and repair bring the placed block to about
21,000 cells.
So the planned size is corrected to about 21,000 placed cells.
The design is neither padded nor cut to reach the requirements' figure.
The runs record gives the counts of each run.

Floorplan
---------

This section gives revision C, the block at the requirements' outline.
Revision D keeps its regions with a paired SRAM row (section "Compact
derivative, revision D").

The outline is a 1.25:1 rectangle at 54% utilization of the synthesized cell
area, with the growth of the scan flops, plus 3,371 um2 of macros.
The flow computes it from the netlist.
With 2,972 um2 of cells, 409 um2 of scan growth and 3,371 um2 of macros,
the core is 125.172 x 99.900 um and the die 127.332 x 102.060 um.

The core size was frozen with the RTL, so a later netlist moves only the
utilization.
Revision C's netlist, built at 800 ps, is 38 um2 larger than release 1.4's
and fills the core to 54.59% (run r31).
The floorplan check holds a frozen core to its size exactly and the
utilization to within 1 point of the 54% that sized it.

The sensor keep-out is 24 x 24 um, centred at 40% of the die's width from
its west edge and 40% of its height from its south edge, with a hard
placement blockage and routing blockages on M1 to M5.
The rows are cut around it, so no tap, rail or via stack lands inside.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - north band
     - the four matcher SRAMs in a row, flush with the core's north edge,
       pins facing west, a channel of at least 10 um on each pin side for
       that matcher's chunk register, level-1 table and field select; the
       row spans 86% of the width, since the core is too narrow for four
       channels in the west four fifths
   * - west centre
     - ingress and gearbox, beside the payload pins
   * - south and centre, around the keep-out
     - parity accumulator and solve
   * - east centre, below the SRAM row
     - the two 128 x 64 macros side by side, pins facing east, with the
       systematic word register and the mapper in front of them
   * - east edge
     - mapper output flops in lane order
   * - north-east corner
     - AXI4-Lite front end and registers, under the control pins

Payload pins are on the west edge (M4 and M6), symbols on the east edge in
lane order (M4 and M6), and the control, clock, reset and scan pins on the
north edge over the east fifth (M5 and M7).
Signals route on M1 to M7.
The grid has M1 and M2 rails, M5 and M8 straps over the macros to reach
their M4 supply pins, and M9 straps that are the block's supply pins.
Nothing of the grid enters the keep-out below M6.

Speed grades
------------

From release 2.0 one layout serves two products.
The 1.125 GHz grade is the slice of the requirements.
The 1.25 GHz grade serves the faster transponder, at 40 real dimensions a
nanosecond with 32 lanes.
The same GDS is signed off at both grades, each against its own
configuration.
Revision C's outline, pins and abstract are those of release 1.4.
Revision D, from release 2.1, is signed off at both grades in the same way,
and every row below holds for it except the outline.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - sign-off configuration, revision C
     - ``signoff/witherite_psm.toml``
     - ``signoff/witherite_psm_1250.toml``, with
       ``designs/witherite_psm_1250.json``
   * - sign-off configuration, revision D
     - ``signoff/witherite_psm_compact.toml``
     - ``signoff/witherite_psm_compact_1250.toml``, with
       ``designs/witherite_psm_1250.json``
   * - ``clk`` period (setup at SS, 0.63 V, 100 C; hold at SS and FF)
     - 888.889 ps
     - 800 ps
   * - ``ctrl_clk`` period, ``clk`` divided by two
     - 1777.778 ps
     - 1600 ps
   * - scan shift, both clocks
     - 5 ns
     - 5 ns
   * - uncertainty and OCV
     - setup 27 ps, hold 8 ps; 5%, 10% on the macros
     - the same
   * - outside delays: payload input, symbol output, AXI4-Lite
     - 400, 355 and 890 ps
     - the same
   * - throughput in the bench's workload run
     - at least 0.995 x 1.125 x lanes
     - at least 0.995 x 1.25 x lanes
   * - frame latency
     - at most 24 cycles
     - at most 24 cycles
   * - standard-cell power at full load, TT
     - at most 11.14 mW
     - at most 12.38 mW
   * - idle and half duty, share of full load; flops behind clock gates
     - at most 15% and 60%; at least 90%
     - the same, from bench runs at 800 ps
   * - macro power for IR at full rate, 256 x 64 and 128 x 64
     - 1.8 and 2.4 mW
     - 2.0 and 2.67 mW
   * - static IR drop; SLVT share
     - 3% per rail; 25% of cells
     - the same
   * - outline, pins, abstract
     - revision C equal to release 1.4's, revision D with revision C's pins
     - the same GDS

The outside delays belong to the neighbouring blocks and do not scale with
our clock, so every port budget loses the whole change of period.
The power goal of the faster grade is release 1.1's 11.14 mW scaled with the
rate (11.14 x 1.25 / 1.125), which keeps the energy per dimension.

The functional constraints read the period of ``clk`` in ps from the
variable ``CLK_PERIOD_PS`` and set ``ctrl_clk`` to twice it.
Nothing else in them differs between the grades, and they stop with an
error when the variable is missing.
The flow builds both layouts at 800 ps from synthesis on
(``LAYOUT_PERIOD_PS`` in the Makefile).
There are four configurations, one for each revision at each grade.
Each includes the locked limits, ``signoff/witherite_psm.common.toml``
(modes, ports, crossings, scan, power window and allowances), the file of
its revision and the file of its grade.
The revision's file names the netlist, DEF and GDS, and revision D's adds
its die goal.
The grade's file sets the variable in its ``[vars]`` table and holds the
grade's goals, so the two revisions are timed with the same constraints at
each grade.
The locked limits bound the periods from above and give the port delays in
ps, so the faster grade's periods, throughput and power are goals in its
grade's file.
That grade's design file gives every bench run ``+period_ns=0.8``, since
the power runs must see the period that the constraints time.

Timing budgets
--------------

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of
setup and 8 ps of hold uncertainty and 5% OCV (10% on the macros).
A port budget inside the block is the period less the outside delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - payload input to the ingress register
     - 888.889 - 400 - 27 = 462 ps
     - 800 - 400 - 27 = 373 ps
   * - ready flop's clock pin to ``s_axis_tready``
     - 462 ps
     - 373 ps
   * - output register and ``sym_valid``'s register, through the mask, to
       ``sym_data`` and ``sym_valid``
     - 888.889 - 355 - 27 = 507 ps
     - 800 - 355 - 27 = 418 ps
   * - AXI4-Lite in and out, on ``ctrl_clk``
     - 1777.778 - 890 - 27 = 861 ps
     - 1600 - 890 - 27 = 683 ps
   * - ``s_axis_tvalid`` to the payload clock gates' enable
     - 360 ps
     - about 300 ps
   * - gearbox to chunk register, up to about 110 um of wire
     - one cycle
     - one cycle
   * - chunk register to SRAM address
     - one cycle, SRAM setup 50 ps
     - one cycle, SRAM setup 50 ps
   * - SRAM read (218 ps) to label register
     - one cycle
     - one cycle
   * - accumulator update
     - one XOR level and wire
     - one XOR level and wire
   * - registered valid to the clock gates that it enables
     - under 400 ps
     - under 400 ps
   * - crossings between ``clk`` and ``ctrl_clk``
     - one ``clk`` cycle, with 40 ps more uncertainty
     - one ``clk`` cycle, with 40 ps more uncertainty

Releases up to 1.4 gave the port budgets without the uncertainty (489, 534
and 888 ps).
Release 1.4's slowest ``sym_data`` arc at SS, 372.7 ps, fits the 418 ps of
the faster grade.

The payload clock gates are the tightest input path.
Their enable takes ``s_axis_tvalid``, which arrives 400 ps after the edge.
With the 360 ps of the slower grade and 27 ps of uncertainty, only 13 ps
would be left at 800 ps for the gate's setup and its clock lead over the
ingress flops, less than one gate's setup at SS.
The enable path therefore gets 373 ps less that setup and lead, about
300 ps, and the gates sit beside the west pins with the ingress register.
Should they miss, the gates would take the registered ready alone and
``s_axis_tvalid`` would move to a hold multiplexer at the ingress
register's D, within the 373 ps data budget, so that the register still
loads only with valid.
Revision C did not need that change.
In run r31 the gates kept +148.0 ps (``g_word[0]``), +150.0 ps
(``g_word[1]``) and +183.1 ps (``u_unit_gate``) of setup at 800 ps, and
``s_axis_tready`` +153.1 ps, on the flow's extraction.

Port delays count from the mean clock arrival at the registers.
The clock tree's insertion is planned at 300 ps or less at SS, and the
port registers lie within 30 ps of the mean arrival.

Closing at 800 ps
~~~~~~~~~~~~~~~~~

Release 1.4 met 888.889 ps with +73.6 ps (run r28), so its worst path
would miss 800 ps by about 15 ps.
The loss differs by clock.
A ``clk`` path, a crossing timed in one ``clk`` cycle and a payload or
symbol port path lose 88.9 ps.
A ``ctrl_clk`` path and an AXI4-Lite port path lose 177.8 ps.
Each fix was to go where it costs least: a pipeline stage where the
function allows one, then shorter wires within the fixed outline, then SLVT
on what still missed.
Every added flop and faster cell is paid for in power, and a stage on a
256-bit bus costs far more than one on an address or a valid, so narrow
paths come first.

Run r31 built revision C at 800 ps and grouped every endpoint within 200 ps
of failing by unit (``make budgets``).
No group missed at placement.
The worst groups on the routed block, the parity hold register to the
mapper's sign registers (+70.3 ps) and the CSR read data (+75.6 ps), kept
more than 50 ps.
The AXI4-Lite ports and the ``ctrl_clk`` logic started at +339 ps.
No stage, wire change or SLVT was added, so the RTL and the latency are
those of release 1.4.

RTL freeze
----------

The RTL was frozen at commit ``4ea8651``, with the outline above (die
127.332 x 102.060 um, 12,995.5 um2).
From then on an RTL change needs a reason from a report, a review or a
failing test.

Compact derivative, revision D
------------------------------

The transponder carries 16 slices, so a square micron saved in one slice is
saved sixteen times in the chip's floorplan.
The next chip offers a smaller slot, and release 2.1 adds revision D for
it.
Revision D is a second layout of the same RTL in an outline at least 15%
smaller than revision C's, with the same ports, pin edges and pin order.
Both speed grades are signed off from its one GDS, against every target of
section "Speed grades" other than the outline.

Revision C stays as it is, the block that meets the requirements' outline,
with its hand-off and abstract.
Revision D is a derivative beside it and does not replace it.
The RTL is shared, so an RTL change made for revision D would rebuild
revision C as well.
Release 2.3 changed the RTL, so both revisions have new layouts.

Outline
~~~~~~~

Revision C's die is 12,995.5 um2, and 85% of it is 11,046.2 um2.
The die goal is rounded down to 11,046 um2, so that a die that passes is at
least 15% smaller (review finding RE-4).
The goal stands in revision D's two configurations and not in the locked
limits, whose die goal of 12,996 um2 holds for both revisions.

Revision D keeps revision C's margins of 20 sites (1.08 um) on the east and
west and 4 rows (1.08 um) on the north and south.
We take the most rows for which a die within 11,046 um2 can still be at
least 1.25 times as wide as the core is tall, and then as many whole sites
as the area allows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rows
     - Core height
     - Sites within 11,046 um2
     - Core width
     - Width over height
   * - 339
     - 91.530 um
     - 2,143
     - 115.722 um
     - 1.264
   * - 340
     - 91.800 um
     - 2,137
     - 115.398 um
     - 1.257
   * - 341
     - 92.070 um
     - 2,130
     - 115.020 um
     - 1.249

The core therefore has 340 rows and 2,137 sites, the largest 1.25:1
rectangle of whole rows and sites whose die stays within the goal.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision C
     - Revision D
   * - die
     - 127.332 x 102.060 um, 12,995.5 um2
     - 117.558 x 93.960 um, 11,045.8 um2
   * - core
     - 125.172 x 99.900 um, 12,504.7 um2
     - 115.398 x 91.800 um, 10,593.5 um2
   * - sensor keep-out, die coordinates
     - x 38.933 to 62.933 um, y 28.824 to 52.824 um
     - x 35.023 to 59.023 um, y 25.584 to 49.584 um
   * - utilization at the floorplan and at the end of the flow
     - 54.6% and 58.2%, sized at 54%
     - 64.4% and 68.8%

The keep-out keeps its rule (24 x 24 um, centred at 40% of the die's width
and height) and its scripts, so it has a hard placement blockage, routing
blockages on M1 to M5 and no grid below M6.
In the smaller outline its top edge lies 1.296 um below the SRAM row, whose
bottom is at y 50.88 um, so nothing but wire passes between them.
Over the keep-out's x range a north-south wire can cross it only on M7,
because the vertical layers below, M3 and M5, are blocked there.

Utilization
~~~~~~~~~~~

Revision C's core was sized at 54%, the requirements' starting utilization.
A smaller outline cannot keep that figure.
At 54%, revision D's core would hold 5,720.5 um2, and after the macros'
3,370.8 um2 that leaves 2,349.7 um2 for 3,449.7 um2 of standard cells and
scan growth (review finding RE-3).
Revision D's utilization is therefore its own.
It was derived from the trial's areas and frozen with the outline after
the trial (run r35), with no change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area, run r35
     - um2
   * - standard cells, synthesized
     - 3,039.6
   * - scan-flop growth, 5,626 flops
     - 410.1
   * - macros
     - 3,370.8
   * - total
     - 6,820.5
   * - core
     - 10,593.5
   * - utilization at the floorplan
     - 64.4%

The revision's settings give ``CORE_UTILIZATION_TARGET`` as 0.644 and
``FROZEN_CORE_SIZE`` as 115.398 x 91.800 um.
The floorplan check holds the core to that size and the utilization to
within 1 point of 64.4%, as it holds revision C to 54%.
The spare cells, the clock trees and repair bring the block to 68.8% at
the end of the flow.

SRAM row
~~~~~~~~

The four 256 x 64 SRAMs keep the north band, flush with the core's north
edge, because the gearbox feeds them from the west and the labels leave to
the east.
Revision C's single row does not fit the new width.
Each SRAM with a 10 um channel on its pin side takes 26.72 um.
West of the keep-out the core is 33.9 um wide, room for one SRAM and its
channel but not for a second channel.
East of it 57.5 um remain, against the 80.2 um that the other three need.
So every order of a single row puts a channel over the keep-out's x range,
and the matcher logic in it could reach the south of the block only over M7
or around the keep-out (review finding RE-1).
A single row would also leave about 8.5 um for the control region, 357 um2
of rows for a control unit of about 320 um2 at synthesis (review finding
RE-2).

The row is therefore built as two pairs.
The SRAMs of a pair face each other across one shared channel, and the two
pairs stand back to back, SRAM 1 against SRAM 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - x in die coordinates, um
     - Content
   * - 1.08 to 17.80
     - SRAM 0 (``g_matcher[0]``), pins east (MY)
   * - 17.80 to 28.06
     - channel A, 10.26 um, for the matchers of SRAMs 0 and 1
   * - 28.06 to 44.78
     - SRAM 1, pins west (R0)
   * - 44.78 to 61.50
     - SRAM 2, pins east (MY)
   * - 61.50 to 71.76
     - channel B, 10.26 um, for the matchers of SRAMs 2 and 3
   * - 71.76 to 88.48
     - SRAM 3, pins west (R0)
   * - 88.48 to 116.48
     - control region, 28.0 um, under the control pins

Channel A must end west of the keep-out (x 35.023 um) and channel B must
start east of it (x 59.023 um).
Channel B starts 33.44 um, two SRAM widths, after channel A ends, so channel
A may be 7.8 to 17.2 um wide.
The flow takes 7.8 um as its least channel (``MACRO_CHANNEL``), and the
floorplan check fails on a channel that overlaps the keep-out's x range.

The trial set both channels to 10.26 um (190 sites).
The final widths were to follow from its area per region, so that no
region runs far above the block's average.

.. list-table:: Row density at placement, run r35, %
   :header-rows: 1
   :widths: 52 24 24

   * - Region
     - Revision D
     - Revision C
   * - channel A (revision C, channels 0 and 1)
     - 61.6
     - 39.7, 51.9
   * - channel B (revision C, channels 2 and 3)
     - 57.3
     - 29.3, 38.3
   * - control region east of the SRAM row
     - 60.6
     - 33.6
   * - band of 10 um south of the SRAM row
     - 63.7
     - 58.6
   * - ring of 6 um around the keep-out
     - 61.0
     - 58.1
   * - in front of the label and sign buffers
     - 62.5
     - 53.7
   * - rest of the core
     - 61.0
     - 46.0
   * - block
     - 61.4
     - 47.8

Each channel holds the logic of two matchers, about 480 um2 with scan,
against about 300 um2 of free rows.
The placer put part of the level-1 tables in the band south of the row,
which is the densest region at 2.3 points above the block's average.
No region runs far above the average, so the channel widths were kept.
The control region, now 28.0 um wide, is no denser than the rest.

The two 128 x 64 macros keep their place in the east centre below the SRAM
row.
They stand side by side at x 73.372 um (sign buffer) and 89.640 um (label
buffer), y 6.48 um, with their pins facing east (MY), clear of the
keep-out's x range.
As in revision C, 18.47 um of rows in front of them hold the systematic
word register and the mapper.

Pins
~~~~

Revision D has revision C's 541 ports, which are 539 signal pins and the
``VDD`` and ``VSS`` straps on M9.
Every signal pin keeps its edge and layer and its place in the order along
the edge.
The flow maps the span of revision C's pins on each edge linearly onto a
new span and puts each pin on the nearest track of its layer
(``PINS_FIT``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 28 28

   * - Edge
     - Pins
     - Layers
     - Revision C, um
     - Revision D, um
   * - west, payload
     - 130
     - M4, M6
     - 15.468 to 55.824
     - 1.600 to 49.800
   * - east, symbols in lane order
     - 257
     - M4, M6
     - 6.300 to 95.772
     - 5.800 to 88.170
   * - north, control, clocks, resets and scan
     - 152
     - M5
     - 101.868 to 125.388
     - 92.076 to 115.596

SRAM 0 lies against the west core edge from y 50.88 to 92.88 um, with its
M4 obstruction 1.08 um from the die edge, so an M4 payload pin beside it
could not be routed.
The payload pins alternate between M4 and M6 along the edge, so all 130 go
below the row, about 0.37 um apart (review finding RE-6).
The 257 symbol pins are about 0.32 um apart, about seven M4 tracks a pin.
The north pins keep their spacing and move west by 204 M5 tracks
(9.792 um), the nearest whole track to the die's shrink of 9.774 um, so
they stand over the control region east of the SRAM row.

Spare cells
~~~~~~~~~~~

The spare groups have revision C's mix and reach, and their number follows
the reach.
Run r35 placed 30 groups, 29 on ``clk`` and one on ``ctrl_clk`` (450
cells), against revision C's 35.
Every register lies within 25 um of a whole group on its own clock, the
farthest 22.36 um on ``clk`` and 13.28 um on ``ctrl_clk``.
Channels A and B hold one group each.
The integration note gives the map ("Spare-cell map of revision D").

Closing
~~~~~~~

Shorter wires help setup, while denser rows cost detours and hold buffers.
We therefore judged the floorplan at global placement and global route
before detailed routing.
Run r35 met the timing of both grades with the first floorplan, and no RTL
change was needed.

.. list-table:: Revision D (run r35) against revision C (runs r32 and r36)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Revision D
     - Revision C
   * - setup at SS, 800 ps and 888.9 ps
     - +85.3 and +174.2 ps
     - +78.9 and +167.7 ps
   * - hold
     - +6.3 ps
     - +7.7 ps
   * - gcell edges over the adjusted capacity, none short of tracks
     - 16
     - 44
   * - global-route wire
     - 215,101 um
     - 229,068 um
   * - standard-cell power at full load, 1.25 GHz, own check
     - 11.597 mW
     - 11.644 mW
   * - idle and half-duty share
     - 4.8% and 56.6%
     - 6.2% and 57.4%
   * - largest ``clk`` insertion at SS, skew
     - 223.2 ps, 22.1 ps
     - 230.2 ps, 23.6 ps
   * - SLVT share
     - 1.4%
     - 2.0%

The worst groups at 800 ps were the parity hold register to the mapper's
sign registers (+74.5 ps), the gearbox (+76.3 ps) and the CSR read data
(+82.1 ps), on the flow's extraction.
The payload clock gates kept +129.8 ps and ``s_axis_tready`` +153.8 ps.
Run r35 ran only the slack and electrical checks of the sign-off on
revision D, and they give its setup and hold figures.
Its power figures are those of the project's own power check.

``make signoff`` builds both layouts and signs off each at both grades,
with the own checks at each grade's period and the floorplan check of each
outline.
The hand-off gives both layouts' views.
Revision C's abstract is compared with release 1.4's, and revision D's with
revision C's for pin names, directions, edges, layers and order along each
edge.

Single-port derivative 1P, revision E
-------------------------------------

The next chip that takes this slice draws its memories from a set of
single-port SRAMs only, with no two-port register file.
Release 2.2 adds derivative 1P for it, with the same function, ports,
clocks, modes and speed grades, bit-exact against the reference model.
Its layout is revision E, a drop-in for revision C's slot: the same die,
keep-out and pin shapes.

Memory set
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Memory
     - Macro
     - Words x bits used
     - LEF area
   * - matcher level-2 table (four)
     - ``fakeram_256x64``
     - 256 x 64
     - 4 x 702.2 um2
   * - label bank, one per frame slot (two)
     - ``fakeram7_128x64``
     - 64 x 64
     - 2 x 361.2 um2
   * - sign bank, one per frame slot (two)
     - ``fakeram_32x46``
     - 32 x 32
     - 2 x 68.1 um2

The macros take 3,667.5 um2, against 3,370.8 um2 for the two-port set.
Only the systematic buffer changes.
Each frame slot has its own label bank and sign bank, instantiated in
``u_sysbuf.u_banks`` (module ``wpsm_sysbanks``), and the writer, the reader
and their counters are those of the two-port buffer.

A label bank of three ``fakeram_64x22`` would save area, but every macro of
the kit costs the same energy a clock edge whatever its size, so six such
macros clocked every cycle would add about 13 mW to the drop analysis
(review finding RF-2).
The area would buy nothing in a fixed outline.
The router reached every pin of ``fakeram_32x46``, 0.096 um apart, in the
trial (run r39), so the sign bank stays one macro a slot and the fallback
of two ``fakeram_64x20`` was not needed.

Bank schedule
~~~~~~~~~~~~~

Frame f is written into slot s and read from slot s from L to L + 63
cycles after its last write, while frame f + 1 is written into the other
slot.
Frame f + 2 writes its word 0 into slot s no earlier than 65 cycles after
frame f's last write, because frame f + 1 takes at least 64 cycles.
With L = 1, as released, a label bank is written or read in a cycle, never
both, at every input rate and with any stalls.
The rule holds per bank and not per word, so it is tighter than the slot
overtaking rule above: at L = 2 frame f's last label read and frame
f + 2's first write meet in cycle 65 (review finding RF-1).

In 1P the first read therefore follows a frame's last write by exactly one
cycle.
A stage added for closure must go before the systematic word register,
which delays writes and reads alike, or after the read data, never between
them.
The assertions ``label_bank_read_and_write_apart`` and
``sign_bank_read_and_write_apart`` check that no bank is read and written
in one cycle.

Sign rows
~~~~~~~~~

No single-port macro of the kit has a write mask, so a sign row holds the
uniform signs of two systematic words and is written whole.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - row r
     - signs of systematic word 2r in bits 15:0 and of word 2r + 1 in bits
       31:16; bits 45:32 are written 0 and never read
   * - write
     - on word 2r + 1, from the 16-bit staging register that took word 2r's
       signs on the edge of its write
   * - read
     - row r for symbol word 32 + r, at L + 32 + r, one read a symbol word
       in the frame's second half
   * - staging register
     - on its own clock gate, loaded by an even word, cleared by a core
       reset

A frame has 64 words, so a pair never spans two frames.
Frame f + 2 writes row 0 of the same bank no earlier than 66 cycles after
frame f's last write, and frame f's sign reads end at L + 63, so the sign
bank needs L of at most 2.
A core reset empties the staging register with the rest of the frame in
flight, and the next frame reloads it on its word 0.

Read data
~~~~~~~~~

The mapper's labels and uniform signs are selected from the two slots'
banks by ``fetch_slot_q``, the read slot registered with the read, never by
the write side.
A bank's read data holds after a cycle with no access.
After a write it is not defined by the macro, so the project's models of
the two single-port macros (``sim/``) return a word from a pseudo-random
sequence after every write.
The bench is two-state, and logic that used a written bank's output would
fail it (review finding RF-8).
The matcher tables keep their model, in which a write leaves the read data
as it was.

Build
~~~~~

The build variable ``MEMORY_SET`` (``two-port`` or ``1p``) follows the
layout revision and selects the design file.
The design file gives the sources, the define ``WPSM_MEMORY_1P`` and the
macros, and with them the macro views, the ``[[macro]]`` entries with
their models, the synthesis folder (``build/flow_e/synth``) and the
1.25 GHz design file generated from it.
The two-port netlist is byte-identical to release 2.1's, so revisions C and
D build as before.

The macro placement, the macros' power grid and the floorplan check find
the macros by their place in the hierarchy (under the matchers or in the
systematic buffer) or by class, and the constraints derate every kit macro
(``*/fake*``) by 10% for its typical-only view (review finding RF-3).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Revision E keeps revision C's die of 127.332 x 102.060 um, its core of
125.172 x 99.900 um, its keep-out and its frozen pin script without
refitting, so that its abstract has revision C's size and every pin shape
of revision C's (review finding RF-4).
The utilization follows from the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area, run r39
     - um2
   * - standard cells, synthesized
     - 3,064.4
   * - scan-flop growth, 5,643 flops
     - 411.4
   * - macros
     - 3,667.5
   * - total
     - 7,143.3
   * - core
     - 12,504.7
   * - utilization at the floorplan
     - 57.1%

The revision's settings give ``CORE_UTILIZATION_TARGET`` as 0.57, and the
floorplan check holds the core to revision C's frozen size and the
utilization to within 1 point of 57%.

Floorplan of revision E
~~~~~~~~~~~~~~~~~~~~~~~

The four matcher SRAMs keep revision C's north row and channels.
The banks take the place of revision C's two register files, east of the
keep-out and south of the SRAM row.
Every bank has its pins on one vertical M4 edge, so no bank can face both
the systematic word register and the mapper, and both slots' banks in one
column (65.6 um) do not fit the 56.9 um between the SRAM row's halo and
the core's south edge (review finding RF-5).
The banks therefore stand in two columns, each a label bank over its
slot's sign bank (33.9 um with four rows between them), facing one shared
channel.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Revision E, die coordinates
   * - west column, slot 0
     - flipped (MY), pins east: label bank x 65.792 to 82.512 um,
       y 24.960 to 46.560 um; sign bank x 76.432 to 82.512 um,
       y 12.672 to 23.872 um
   * - bank channel
     - x 82.512 to 92.502 um (9.99 um, ``BANK_CHANNEL`` = 10): the
       systematic word register, the staging register and the read
       multiplexers
   * - east column, slot 1
     - upright (R0), pins west: label bank x 92.502 to 109.222 um, sign
       bank x 92.502 to 98.582 um, at the west column's heights
   * - in front of the banks
     - 17.03 um to the core's east edge (``BANK_FRONT`` = 17): the mapper
   * - between the keep-out and the west column
     - 1.36 um from the keep-out to the nearest bank halo

Each column is centred in the height below the SRAM row, with four rows
between its two banks.
The label bank sits on top, nearer the matchers that produce the labels,
and the sign bank, whose pins span 9.8 um of its 11.2 um edge, below it.
The channel's width is that of revision C's SRAM channels, which carry one
bank's pins each; here two columns' pins meet in it, but the pins' M4
escapes leave on both sides at once and the logic in the channel is small
(about 56 um2 of the systematic buffer).

The floorplan check gains the bank items: four banks placed, R0 or MY
only, each column's pins facing the channel, each label bank over its own
slot's sign bank, the channel at least ``BANK_CHANNEL`` less one site wide,
every bank clear of the keep-out and its halo, and south of the SRAM row.

The trial (run r39) judged this floorplan at placement and global route.
The global router left 34 gcell edges over their adjusted capacity, none
short of tracks, 30 of them on M6 over the bank columns, where the read
data crosses the east column to the mapper (revision C: 44).
Detailed routing ended with no violation.
The worst path from the banks' read data had +340.6 ps at 800 ps and
+429.5 ps at 888.9 ps (revision C's buffers: +319.4 and +408.3 ps), so
the read path left no reason for another arrangement.
The first floorplan met both grades, and it is revision E's.
