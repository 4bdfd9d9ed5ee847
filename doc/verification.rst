Verification
============

The design is verified against the specification and the interface note by
a self-checking top-level testbench, ``tb/witherite_psm_tb.sv``, written
from those documents and not from the RTL.
Every run compares every symbol word with the expected symbols that the
reference model in ``model/`` writes into ``tests/cases/``.
Frames are independent, so a run that discards or flushes frames restarts
its stimulus at a frame boundary of a case and expects exactly the frames
that the specification says survive.
The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator.

From release 2.0 to 2.2 the bench was release 1.4's patched bench, locked
and held as released. Release 2.3 adds rounds to the ``core_reset`` and
``ctrl_reset`` runs, after their earlier stimulus, and keeps every earlier
run, check and seed. The sign-off allows twelve runs, so the new cases go
into those two runs rather than runs of their own.
Its clocks run at ``+period_ns``, 0.888889 ns unless a run gives another
value.
The 1.25 GHz grade's design file (``designs/witherite_psm_1250.json``)
gives every run ``+period_ns=0.8``, so both grades run the same twelve runs,
each at its own period, and the power runs see the period that the
constraints time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it adds
     - Review finding
   * - ``test=workload``
     - 40 frames at k = 88 with the source always valid; prints the
       throughput, the lanes and the largest frame latency
     - DR-2
   * - ``test=half``
     - frames each followed by a 64-cycle gap, for power
     - DR-8
   * - ``test=idle``
     - enabled with no payload for 3,000 cycles, for power
     - DR-8
   * - ``test=rates``
     - all four rates in turn, RATE and level-1 tables reloaded while idle,
       random stalls
     - DR-1, DR-2
   * - ``test=stalls`` (seeds 1 and 2)
     - random stalls and bursts, all-zero, all-one and partial-frame cases
     - DR-1
   * - ``test=tables``
     - readback of every table, the register map, unmapped addresses,
       partial strobes, the staging register, accesses while busy
     -
   * - ``test=enable``
     - enable cleared with the payload stopped at several word positions,
       then a rate change and bit-exact frames; enable set again while
       frames drain
     - DR-6
   * - ``test=disable``
     - enable cleared with the source always valid, so that the last word
       taken is each word position of a frame in turn, at k = 88 and
       k = 112, including the first and second word after an enable and a
       frame whose last allotments are still in the gearbox; after each,
       two bit-exact frames from a frame boundary; enable set again while
       frames drain after a partial, a whole and a just-started frame
     - DR-6
   * - ``test=core_reset``
     - the core reset alone at random phases with accesses outstanding and
       offered as the pin falls, some a tenth to a half of a ``clk`` cycle
       before the ``ctrl_clk`` edge that takes them, an access in the first
       cycle after, a reset with the payload stopped mid-frame, bursts of
       short resets and pulses shorter than a cycle; an odd and an even
       count of accesses after a reset of both domains, the last one setting
       ``CTRL.enable``, then the core reset alone in mid-traffic and idle:
       ``CTRL`` and ``RATE`` read their reset values and no payload word is
       taken afterwards; reads and writes offered just after each of the
       first four ``ctrl_clk`` edges of a fall, and writes whose address is
       taken before the fall and whose data follows at one of those edges;
       from release 2.3, 30 rounds of a read of an SRAM ``.lo`` half taken
       at the 1st ``ctrl_clk`` edge of a pulse shorter than a ``ctrl_clk``
       cycle, after 0, 1 or 2 reads and in ten pulse shapes, each ending
       with SLVERR and the next access served normally, and a core reset
       between the ``.lo`` and ``.hi`` writes of an SRAM word (the ``.hi``
       address taken 5 ps before the fall and its data after, and the
       whole ``.hi`` write after a long and after a short reset), whose
       ``.lo`` half must read back as written
     - DR-3, DR-4, DR-5, R3-2, release 2.3
   * - ``test=ctrl_reset``
     - the control reset alone at random phases with the data path running,
       accesses outstanding, offered shortly before the edge that takes
       them and in the first cycle after; an odd and an even count of
       accesses ending with ``CTRL.enable`` set, then the control reset
       alone: frames stay bit-exact and ``CTRL`` still reads 1; a write of
       ``RATE`` that meets the last frame draining and ends with SLVERR just
       before the control reset, after which ``RATE`` must keep its value;
       responses that the master holds off when the pin falls (an ``ID``
       read, unmapped reads and writes, a ``STATUS`` write); from release
       2.3, after a reset of both domains, 30 rounds of a read of an SRAM
       ``.lo`` half taken at the 1st ``ctrl_clk`` edge of a control reset
       pulse shorter than a ``ctrl_clk`` cycle, after 0, 1 or 2 reads and
       in ten pulse shapes (the first falls 10 ps after edge 0 for 10 ps):
       the master abandons the read, and the ``STATUS`` read taken as the
       port opens must return 0x00000001 with OKAY
     - DR-3, DR-4, R3-2, release 2.3
   * - ``test=drain``
     - enable cleared just after the last word of one or two whole frames
       at every rate, with the source always valid, then ``STATUS`` reads
       and idle-only writes of the values already held, back to back from
       0 to 40 cycles after the disable write until one completes with OKAY
     - DR-6

Monitors in every run check the control port's protocol (one access at a
time, responses held and changed only when issued), that ``sym_data``
holds while ``sym_valid`` is low (zero from release 1.2, see below), that
frames come as 64 consecutive words
in arrival order, and that no frame sent without stalls takes more than 24
cycles.
Once a read of ``STATUS`` returns idle, or an idle-only access completes
with OKAY, the last write of ``CTRL.enable`` must have been 0, no frame may
still be due, and no symbol word may leave until the source has completed a
new frame.

Further monitors check the reset order of the interface note, section
"Resets", in every run:

* Each ready may change only at the time of a rising edge of its own clock
  (``clk`` for ``s_axis_tready``, ``ctrl_clk`` for the AXI4-Lite readies),
  also when a reset pin falls.
* The readies are low after the 3rd edge once a pin falls and stay low until
  the 6th edge after it rises, the AXI4-Lite readies for both pins.
  A handshake up to the 3rd edge is allowed.
* After ``rst_n`` falls, frames in flight go on leaving without a gap up to
  the 3rd ``clk`` edge, and ``sym_valid`` is low after that edge until the
  readies may return. A frame cut at the 3rd edge is dropped from the
  scoreboard, and a payload word taken after the fall never leads to a
  frame.
* An access outstanding when ``rst_n`` falls, or accepted by the 3rd
  ``ctrl_clk`` edge, keeps its own response, with its own status, only if
  that is issued by the 4th edge.
  Otherwise its SLVERR (read data 0) must be issued at exactly the 5th
  edge, and a run fails if that edge passes without a response.
* The slave holds a response as usual up to the 4th edge of a control
  reset, and from that edge has no response valid and its response fields
  at 0.
* Every access whose handshake the master saw gets its response, unless a
  control reset abandons it, and no response comes without an accepted
  access. A master that waits more than 400 ``ctrl_clk`` cycles fails the
  run.

The power-up reset holds both pins low together for nine ``ctrl_clk``
cycles with both clocks running.

The note gives the fall and the return of the readies as limits, and the
bench checks them as limits: a ready may fall before the 3rd edge, and may
return after the 6th as long as it is back within 100 ``ctrl_clk`` cycles.
The cut of ``sym_valid`` at the 3rd ``clk`` edge, the SLVERR at the 5th
``ctrl_clk`` edge and the slave's reset at the 4th ``ctrl_clk`` edge of a
control reset are exact, and are checked from both sides.
The core's own reset at the 11th ``clk`` edge is no longer seen at the
ports, since the core has stopped at the 2nd edge and no access reaches it
before it leaves reset.

The two reset runs count what their resets met, since the checks above
pass unexercised on a case that no reset meets.
A run fails if any count below is zero, except the own responses at the
1st to 3rd edge, which are listed only to show the spread.
With seed 1 the runs met:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Case
     - Count
   * - ``test=core_reset``
     - access outstanding when ``rst_n`` falls
     - 63
   * -
     - access taken at the 1st, 2nd and 3rd ``ctrl_clk`` edge
     - 10, 3, 3
   * -
     - SLVERR issued at the 5th edge
     - 45
   * -
     - own response issued at the 1st to 4th edge
     - 9, 8, 9, 8
   * -
     - frame cut at the 3rd ``clk`` edge
     - 6
   * - ``test=ctrl_reset``
     - access in progress at the 4th edge of a control reset
     - 29 of 51
   * -
     - half of a write taken
     - 4
   * -
     - response valid held up to the 4th edge
     - 8
   * -
     - response fields other than 0 up to the 4th edge
     - 45

Every new check was seen to fail on a copy of the bench with one expected
edge moved or one group of episodes left out:

* ``sym_valid`` expected low one edge early gave ``sym_valid high after clk
  edge 2 since rst_n fell``, and one edge late gave ``frame 0: sym_valid
  fell after 34 words``.
* The SLVERR expected at the 6th edge gave ``access 0 met by a core reset:
  response 10, expected 00``, and at the 4th ``read 0x0008 met by a core
  reset: no response issued at ctrl_clk edge 4``.
* The slave's reset expected at the 3rd edge gave ``response valid after
  ctrl_clk edge 3 since ctrl_rst_n fell``, and at the 5th ``rvalid fell
  before its handshake``.
* Without the new core reset episodes the run gave ``no access taken at
  ctrl_clk edge 2 of a core reset``, without the held responses ``no
  response held at a control reset``, and with the flush one edge late
  ``no frame cut by a core reset``.

Assertions
----------

The RTL asserts the rules of the specification's section "Clock gates"
for every one of its 39 gates: when a gate may open (its valid or strobe,
reset, and for a coarse gate the upstream valid or its own stages holding
data) and when it must be open.
It also asserts that the operands of the matchers, the parity network and
the mapper hold while their valid is low, that each unit's busy output is
high while its stages hold a frame, that ``front_busy`` and ``back_busy``
are the OR of the units' outputs, and that each two-flop synchronizer
gives its input two edges late.
Every assertion is on the ungated clock of its domain and is disabled while
``scan_en`` is 1.
Where the specification gives no rule for a gate, the assertion follows
the RTL's own term and says so: the gearbox's ``CTRL.enable`` copy, the
slave's held read address, and the slave's read-data and staging
registers.
Many rules are written with the same terms as the RTL, so they catch a
stuck or missing term but not a rule that is wrong in both places.

The sign-off's mutant check reads the RTL without its assertions, so these
cannot move its score.
``make hand-mutants`` builds the bench, as the sign-off builds it, on copies
of the RTL with mutants (the survivors of runs r05 and r06 and three
stuck gate enables) and requires that an assertion fails each one in a
short run while the unmutated copy passes.
It now holds ten mutants, with the two new survivors of run r06, and takes
about seven minutes.
On the RTL from before the assertions it was run with two of its mutants,
reported both as surviving, and failed.

Results
-------

The sign-off command's bench, gate-level, coverage and mutant checks gave
the figures in the README's table.
Coverage is 100% of lines and branches over all runs.

Of the mutants, six of the latest draw (run r12, as in run r06) survive, 2
of 30 over all modules and 4 of 20 in control logic.
None changes what the ports show at the specified clock ratio, and each is
caught by an RTL assertion in ``make hand-mutants``, which the sign-off's
mutant check does not see:

* ``u_gearbox.hold`` stuck at 1 and ``u_sysbuf.word_abort_q`` stuck at 0
  in their unit's coarse gate enable change only when the gate opens.
  The gate rules of the gearbox and of the systematic buffer catch them.
* ``u_sign_pipe.busy`` stuck at 0 is hidden by the matchers' own busy
  outputs, which cover the same cycles. The sign pipe's busy rule catches
  it.
* The first stage of the request synchronizer inverted
  (``u_csr.u_req_sync.meta_q``) inverts both stages alike, so every toggle
  edge is still seen once. It differs only in the edge that a reset leaves,
  which the tag rule already voids. The synchronizer's two-edge rule
  catches it.
* The sign buffer's read enable stuck at 1 reads a row in cycles where
  none is needed, and no bench run shows a difference at the ports. The
  sign buffer's read gate rule catches it.
* ``macro_open`` stuck at 1 in the label buffer's write enable lets writes
  go on between the 3rd ``clk`` edge of a core reset and the reset itself.
  The reset flushes those frames, so only the four-state check at power-up
  and the label buffer's write gate rule (in ``core_reset``) can see it.

The back end's busy term tied to the mapper alone, a survivor of run r05,
was not drawn this time. It is kept in ``make hand-mutants``, where the
top's busy rule catches it.

The drain run cannot place an access between the end of a frame's lookups
and its first symbol word.
With ``ctrl_clk`` at half the rate of ``clk``, the earliest access after
the disable write, a read queued behind it, reaches the core about 17
``clk`` cycles after the frame's last word is accepted, and the first symbol
word leaves 12 or 13 cycles after that word.
A slice that reported idle only in those cycles would pass every run.

Release 1.1: the parity solve behind a hold register
-----------------------------------------------------

Release 1.1 changed the RTL once, for power (run r09): the parity
encoder's hold register takes the accumulator's syndromes and the
dual-diagonal solve reads the hold register, where before the hold register
took the solved parity. The ports see the same values in the same cycles.
The bench is locked for that release and was not changed.
Everything was run again on the new RTL and its netlists:

* the sign-off's bench (16 of 16 items), coverage (100% of lines and
  branches), mutants (93.3% and 80%, the same six survivors), gate-level
  runs on both netlists (24 of 24), and its ``equiv`` and ``rtl`` checks
  (6 of 6 items each), in run r12;
* ``make hand-mutants``: 10 of 10 mutants caught in 553 s, the unmutated
  copy passing;
* the four-state check and the scan flush of the own checks, in run r12.

The hold register's gate rule and its operand rule kept their terms under
new names (``hold_gate_follows_valid`` on ``g_hold``,
``syndrome_held_without_valid``), and neither fired.

Release 1.2: zeros on the symbol port
--------------------------------------

Release 1.2 changes one rule: ``sym_data`` reads zero in every cycle in
which ``sym_valid`` is low. The frozen RTL, bench and model still build and
verify release 1.1; the change is a set of patches in ``eco/patches`` that
``make eco-src`` applies to a copy in ``build/eco/src``, and
``eco/design.json`` names that copy for the ECO's sign-off. The model was
not patched, because it works frame by frame and the words while
``sym_valid`` is high are unchanged.

The patched bench checks, in every run and every ``clk`` cycle from
power-up, that ``sym_data`` is zero whenever ``sym_valid`` is low, in place
of the check that it holds. The sign-off allows twelve runs and the bench
had all twelve, so the cases of the new rule went into the stimulus of
existing runs. Each run counts the cases that it carries and fails if one
never occurred. With seed 1 they met:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Run
     - What the run saw
   * - gaps between frames at any duty, down to one cycle, and the first
       word after each gap
     - ``test=stalls`` (seeds 1 and 2)
     - every gap length from 1 to 64 cycles; the source now sweeps the gap
       before each of its first 67 frames from 1 to 66 cycles. 94 and 77
       frames followed a gap, and the scoreboard checks each first word.
   * - half duty
     - ``test=half``
     - 19 of 20 frames after a gap of 56 to 72 cycles
   * - a core reset in mid-frame
     - ``test=core_reset``
     - 6 frames cut at the 3rd ``clk`` edge, each with ``sym_valid`` low and
       zeros from that edge
   * - ``CTRL.enable`` cleared in mid-frame, the partial frame discarded
     - ``test=disable``
     - 77 drains that ended with ``sym_valid`` low and zeros after a partial
       frame was taken
   * - power-up with both resets low
     - every run
     - ``sym_valid`` first low at ``clk`` edge 1, and zeros from that edge,
       20 edges before the monitor starts
   * - a control reset alone
     - ``test=ctrl_reset``
     - 113 words, 21 gap cycles and 4 changes of ``sym_valid`` during
       control resets alone; the first phase now streams with random stalls

Every new count was seen to fail on a copy of the bench with its stimulus
taken out, and the patched bench fails all twelve runs on the frozen RTL
(``sym_data`` nonzero while ``sym_valid`` was low).

The four-state check of the own checks has ``sym_data`` as an item in the
ECO's run (``--zero-output``, with the patched four-state bench): it must be
known and zero in every sample in which ``sym_valid`` is known low. It
passed on the ECO's netlist and RTL and fails on release 1.1's, where
``sym_data`` is unknown in 613 of 617 cycles (``make eco-own-checks-bad``).
The base run keeps its items.

The mapper patch asserts the rule (``sym_data_zero_without_valid``) and that
each group's word passes unchanged while ``sym_valid`` is high
(``word_passes_while_valid``). ``make eco-hand-mutants`` builds the patched
bench on the mask stuck open and on the mask inverted. Its first run caught
only the first: the inverted mask stopped the bench on a wrong word before
any assertion fired, and the second assertion was added for it. It now
catches both (run r15).

On the patched design:

* the sign-off's design (14 of 14) and bench (16 of 16) checks, coverage
  (430 of 430 lines, 154 of 154 branches) and mutants (28 of 30 and 16 of
  20, release 1.1's six survivors; no mutant of the draw fell on the mask);
* in run r16, the gate-level runs on the patched RTL's netlist and on the
  ECO layout's, and the ``equiv`` and ``rtl`` checks of the ECO netlist
  against the patched netlist and RTL;
* the own checks on the ECO layout, with the patched bench's workload for
  power.

Weaknesses of the patched bench:

* The sign-off's Verilator runs start every flop at zero, so its check at
  power-up passes on the frozen RTL too. Only the gate-level runs, which
  start from random states, and the four-state check tell the two apart.
* ``test=ctrl_reset`` meets the case of a control reset in a gap thinly (4
  changes of ``sym_valid`` over 51 control resets, at random phases). Its
  count fails the run if another seed never meets it.
* No word of a discarded partial frame reaches the port, since a partial
  frame never reaches the mapper, so the fall that ``test=disable`` counts
  is always the end of the last whole frame.
* The sweep of ``test=stalls`` relies on the output gap being the input gap
  less one or two cycles. A change of latency makes the run fail on a
  missing gap length, not pass.
* The four-state item starts in practice at the 3rd ``clk`` edge, since
  ``sym_valid`` is unknown until then.

Release 1.3: revision B with spare cells
----------------------------------------

Release 1.3 has release 1.2's port logic in the RTL, and the locked bench is
release 1.2's released bench (the base bench with the patched monitor). The
ECO's patches left main: ``tests/own/x_check_tb.sv`` always judges
``sym_data``, and the mask's hand-made mutants run on the RTL itself.

The plan had the output registers load zeros whenever ``sym_valid`` was
about to fall, with no mask. That RTL passed the sign-off's lock, design and
bench checks, the four-state check, and the hand-made mutants of its rule,
but failed all 24 gate-level runs (run r18). The sign-off starts those runs
from random states, and the bench checks the port from the first edge: a
start with ``sym_valid``'s register low beside a nonzero word fails before
any edge. The Verilator runs of ``bench`` start from zeros and never meet
that state, so only the gate-level runs tell the two forms apart. The mask
by ``sym_valid``'s own register holds the rule in every state and is kept.

``make hand-mutants`` now holds 14 mutants, four of them on the mask: held
open (caught by ``sym_data_zero_without_valid``), inverted and taken from
``map_valid_q`` (both caught by ``word_passes_while_valid``), and open in
the last group only (``sym_data_zero_without_valid``). All 14 were caught.
The four-state check's ``sym_data`` item passed on the final netlist and
the RTL, and fails on a copy of the netlist whose 256 mask gates are tied
open (``sym-data-unmasked`` in ``make own-checks-bad``; ``sym_data``
unknown in 613 of 617 cycles).

The spare flops are stitched at the end of each chain and shift with it.
The scan flush passes every chain with the spares in it (5,695 flops,
chains of 129 to 372).

On the design of release 1.3 (run r22):

* the sign-off's design (14 of 14) and bench (16 of 16) checks, gate-level
  runs (24 of 24), coverage (100% and 100%) and mutants (93.3% and 80%);
* ``equiv`` and ``rtl`` of the final netlist against the synthesized one
  and the RTL;
* the own checks on the final layout, with their bad inputs.

The make targets that the release 1.2 section names (``eco-src``,
``eco-own-checks-bad``, ``eco-hand-mutants``) exist at commit ``b28ea08``,
from which release 1.2 is rebuilt.

The weaknesses listed for release 1.2's bench stand. In addition, the
hand-made mutant runs start from zeros, so they catch the mask's mutants
only when the bench first meets a gap (at about 37 us), not at power-up,
and the four-state bad input fails on an unknown ``sym_data``, not on a
nonzero one.

Release 1.4: STATUS.strobe_error
--------------------------------

Release 1.4 adds one sticky bit, ``STATUS.strobe_error``, defined in the
specification, section "Status bits", as a metal-only change on release
1.3's routed block. The frozen RTL, bench and model still build and verify
release 1.3. As for release 1.2, the change is a set of patches in
``eco/patches`` that ``make eco-src`` applies to a copy in
``build/eco/src``, and ``eco/design.json`` names that copy for the ECO's
sign-off. There are four patches: the control unit with its assertions, the
model, the bench and the four-state check's bench.

The patched bench keeps the bit as the core must hold it, from the responses
of the writes that the core executed, and checks it in every ``STATUS`` read
that completes with OKAY. Every ``STATUS`` expectation of the tests carries
the bit. An access that a core reset meets is left out, since the reset
clears the bit whether the access ran or not. The sign-off allows twelve
runs and the bench still has twelve, so the new cases went into existing
runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it now carries
   * - ``test=tables``
     - the bit set by a partial write while busy and held through the table
       checks; the bit set together with each subset of ``busy_error`` and
       ``addr_error`` (a partial write to an idle-only register while busy
       sets bits 1 and 3, one to an unmapped address bits 2 and 3); each
       subset of the three bits cleared by one full write with every other
       data bit set; partial writes of ``STATUS`` with every data bit set
       under eight strobe patterns, each of which sets the bit and clears
       nothing
   * - ``test=disable``
     - the bit set by a partial write of ``CTRL`` before both sweeps, read as
       1 after them and then cleared
   * - ``test=core_reset``
     - the bit set before each of the six resets in mid-traffic; two more
       core resets in traffic with the bit set, after which the first
       access, taken at the edge at which the port opens, is a ``STATUS``
       read that must return 0 or a partial write of ``STATUS`` that sets
       the bit again
   * - ``test=ctrl_reset``
     - two control resets in traffic with the bit set, after which the first
       access is a ``STATUS`` read that must return 1 or a partial write
       that sets the bit again

Each of these runs counts its cases and fails if one never occurred. In the
unmutated copy's runs of ``make eco-hand-mutants`` (seed 1) they met:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Case
     - Count
   * - ``test=tables``
     - ``STATUS`` reads checked with the bit 0 and 1
     - 62, 57
   * -
     - values of bits 3:1 read, of 8
     - 8
   * -
     - partial writes of ``STATUS`` with data bit 3 set
     - 8
   * - ``test=core_reset``
     - core resets in traffic with the bit set, and of them read as 0 after
     - 8, 7
   * -
     - ``STATUS`` reads and partial writes taken as the port opened
     - 85, 1
   * - ``test=ctrl_reset``
     - control resets in traffic with the bit set, and of them read as 1
       after
     - 2, 1
   * -
     - ``STATUS`` reads and partial writes taken as the port opened
     - 9, 1

The patched bench passes the sign-off's bench check on the patched RTL (16
of 16 items).

The model patch adds a register-level reference of ``STATUS`` bits 1 to 3
after one access that the core executes, with its response, and after each
reset (``status_access`` and ``status_reset``). Ten unit tests in the
patched copy's ``model/test_status.py`` hold it to the rules: a partial
write sets the bit with SLVERR at every address and state, bits 2 and 3 for
an unmapped address and bits 1 and 3 for an idle-only register while busy,
a partial write of ``STATUS`` clears nothing, a full write clears the bits
set in its data, every other access keeps the bit, no access both sets and
clears it, the other bits and the response are as before, the core reset
clears the bits and the control reset keeps them, and bad arguments are
refused. All ten pass (``make eco-model-test``).

The control unit's patch asserts the bit's rules. The assertions are written
from the command registers, not from the RTL's set and clear terms, so that
a fault in either term is seen. Unlike the gate rules above, they are not
disabled while ``scan_en`` is 1, as none of the bench's runs shifts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Rule
   * - ``strobe_error_cleared_by_reset``
     - 0 after a cycle of core reset
   * - ``strobe_error_set_by_partial_write``
     - 1 after every executed write without full strobes
   * - ``strobe_error_cleared_by_status_write``
     - 0 after an executed full write of ``STATUS`` with data bit 3 set
   * - ``strobe_error_held_otherwise``
     - unchanged in every other cycle out of reset
   * - ``strobe_error_only_in_status``
     - bit 3 of every other register except the SRAM window reads as in
       release 1.3
   * - ``strobe_error_read_back``
     - a ``STATUS`` read returns the bit as it was when the read executed

``make eco-hand-mutants`` builds the patched bench on ten mutants of the
bit in a copy of the patched RTL and requires that one of the listed
assertions fails each one while the unmutated copy passes. All ten were
caught, the last by ``strobe_error_only_in_status``.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Mutant
     - Run
     - Assertions that may catch it
   * - set term stuck at 0
     - ``test=tables``
     - ``strobe_error_set_by_partial_write``
   * - set only for a mapped address
     - ``test=tables``
     - ``strobe_error_set_by_partial_write``
   * - set by every executed write
     - ``test=tables``
     - ``strobe_error_held_otherwise``,
       ``strobe_error_cleared_by_status_write``
   * - clear term stuck at 0
     - ``test=tables``
     - ``strobe_error_cleared_by_status_write``
   * - cleared by data bit 2 in place of bit 3
     - ``test=tables``
     - ``strobe_error_cleared_by_status_write``,
       ``strobe_error_held_otherwise``
   * - not cleared by the core reset
     - ``test=core_reset``
     - ``strobe_error_cleared_by_reset``
   * - cleared by the control reset too
     - ``test=ctrl_reset``
     - ``strobe_error_held_otherwise``
   * - ``STATUS`` bit 3 read as 0
     - ``test=tables``
     - ``strobe_error_read_back``
   * - ``STATUS`` bit 3 read from ``busy_error``
     - ``test=tables``
     - ``strobe_error_read_back``
   * - the bit also read as bit 3 of ``CTRL``
     - ``test=tables``
     - ``strobe_error_only_in_status``

The four-state check on the ECO layout takes the patched copy of its bench,
which reads ``STATUS`` once after reset and the idle window.
``scripts/x_check.py`` judges that every bit of the read data and of the
response is known. Its bad input is the ECO netlist with the bit's reset
input (``spare_g15_nor1/A``) tied low, which ``make eco-own-checks-bad``
requires to fail on ``STATUS read data``. In run r28 the check passed on
the ECO netlist and the patched RTL, both reading ``0x00000001`` after
reset over 636 ``clk`` cycles, and failed on its bad input with
``netlist: STATUS read data 0x0000000X, response 00``.

CI runs ``make ci-eco-bench`` (the sign-off's bench check with the ECO's
configuration, on the patched RTL), ``make eco-model-test`` and
``make eco-hand-mutants`` beside the base's steps.

The sign-off of the ECO layout in run r28 gave SIGNOFF PASS with 29 checks
passed. On the patched design it gave:

* the design check 14 of 14 items and the bench 16 of 16, coverage 100% of
  lines and branches, and mutants 93.3% and 80% (control), with the same six
  survivors as release 1.3;
* 24 of 24 gate-level runs on the ECO layout's netlist from random states,
  and ``equiv`` and ``rtl`` 6 of 6 items each, against the patched RTL's
  synthesized netlist and the patched RTL;
* the own checks on the ECO layout passed, and each failed on its bad
  input, the base's and the ``STATUS`` item's.

Open items of the patched bench:

* A control reset that voids a partial or a clearing write after both of
  its halves were taken is not checked. The bench then takes the next
  ``STATUS`` read as it comes, and that count was 0 in every run.
* No run puts a partial write in flight when a core reset hits, or takes
  one at the 1st to 3rd ``ctrl_clk`` edge of a core reset.
* The count check "no core reset in traffic was seen to clear
  strobe_error" was not seen failing on its own. The six resets in
  mid-traffic also meet its case, so leaving out the new episodes does not
  bring the count to 0.
* The counts depend on the seed. Seeds 1 to 3 were checked, and the partial
  writes taken as the port opened are met once with seed 1.

Release 2.0: the bit in the RTL, two speed grades
-------------------------------------------------

Release 2.0 applies release 1.4's four patches as they stand: the control
unit with its six assertions in ``rtl/wpsm_csr.sv``, the model with
``model/test_status.py``, the bench, and the four-state bench in
``tests/own/x_check_tb.sv``. So the bench that the sign-off runs is the
locked one, and the lock check passes on main. The patched copy, its make
targets (``eco-src``, ``eco-model-test``, ``eco-hand-mutants``,
``eco-own-checks-bad``, ``ci-eco-bench``) and ``eco/`` exist at commit
``af74f91``, from which release 1.4 is rebuilt.

``make model-test`` runs the model's unit tests, the ten tests of
``STATUS`` beside the model and the check of the generated files. ``make
hand-mutants`` builds the bench on mutated copies of ``rtl/``, so the ten
mutants of the bit (release 1.4 section above) now run beside the fourteen
of the earlier releases.

The released bench never takes a partial or a clearing write into a control
reset after both halves, nor a partial write into a core reset. A directed
bench beside the hand mutants, ``tests/assertions/strobe_error_resets_tb.sv``,
does. It takes such a write whole and lets the reset pin fall 1 to 64
quarters of a ``clk`` cycle after the edge that took it, or lets ``rst_n``
fall first and offers the write after ``ctrl_clk`` edge 0 to 3 of the
fall. It counts what the core did with each write (executed ahead of the
reset, executed during it, voided, or reaching a closed port) and checks
the bit after each episode. Three more mutants run on it: set and clear
held off while the core sees the control reset, and set without
``port_open``. Each passes all twelve runs of the released bench with no
assertion firing, and the directed bench gets each caught, by
``strobe_error_set_by_partial_write``,
``strobe_error_cleared_by_status_write`` and
``strobe_error_held_otherwise``. ``make hand-mutants`` caught all 27
mutants, both unmutated benches passing, in 1,064 s at four builds at a
time.

CI runs the sign-off's lock, design, bench, coverage and mutant checks with
the 1.125 GHz configuration, then the bench with the 1.25 GHz
configuration (``make ci-bench-1250``), and the early sign-off of the placed
layout at both grades, beside ``make model-test`` and ``make hand-mutants``.

In run r32 the sign-off gave the same verification results at both grades:
the design check 14 of 14 items and the bench 16 of 16, coverage 100% of
lines and branches, mutants 93.3% and 80% (control) with the six survivors
of releases 1.0 to 1.4, 24 of 24 gate-level runs from random states, and
``equiv`` and ``rtl`` 6 of 6 items each. At 1.25 GHz the workload run
measured 40.0 real dimensions a nanosecond, 1.000 of 1.25 x 32, and a
largest frame latency of 13 cycles.

The four-state check's ``STATUS`` read item had its bad input on the ECO
netlist, whose fault tied the bit's reset input on a spare gate low. With
the bit in the RTL, ``make own-checks-bad`` leaves the D pin of
``strobe_error_q``'s flop unconnected instead (``tests/own/mutate.py
--fault data-open``) and requires the item to fail with the read data
unknown. On revision C's synthesized netlist the faulted copy read
``0x0000000X`` and failed, and the unchanged netlist read known data.

The weaknesses listed for the bench of releases 1.2 to 1.4 stand, since the
bench is held as released. Each is covered, where it can be, by an
assertion in the RTL, a hand-made mutant or another check:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Weakness of the bench
     - Cover
   * - The Verilator runs start every flop at zero, so the check of
       ``sym_data`` at power-up passes on a design without the mask.
     - The gate-level runs from random states, the four-state check's
       ``sym_data`` item and its bad input ``sym-data-unmasked``, and the
       assertion ``sym_data_zero_without_valid`` with its four mask mutants.
   * - The hand-made mutant runs start from zeros, so they meet the mask's
       mutants only at the first gap.
     - The mutants are caught there, and the gate-level runs cover
       power-up.
   * - ``test=ctrl_reset`` meets a control reset in a gap between frames
       thinly.
     - The run's count fails it if a seed never meets the case.
   * - No word of a discarded partial frame reaches the port.
     - ``sym_data_zero_without_valid`` holds in every cycle whatever the
       frame.
   * - A control reset that voids a partial or a clearing write after both
       halves were taken is not checked.
     - The directed bench and its two mutants of set and clear in a
       control reset (``make hand-mutants``).
   * - No run puts a partial write in flight when a core reset hits, or
       takes one at the 1st to 3rd ``ctrl_clk`` edge of a core reset.
     - The directed bench and the mutant that sets the bit without
       ``port_open`` (``make hand-mutants``).
   * - The count "no core reset in traffic was seen to clear
       strobe_error" was not seen failing on its own.
     - ``strobe_error_cleared_by_reset`` and the mutant
       ``strobe_error_no_core_reset``.
   * - The counts of the bit's cases depend on the seed, and the partial
       writes taken as the port opened are met once with seed 1.
     - Each count fails its run at zero. ``strobe_error_set_by_partial_write``
       and ``strobe_error_held_otherwise`` judge every cycle, whatever the
       case.
   * - The drain run cannot place an access between the end of a frame's
       lookups and its first symbol word.
     - Partly. The busy assertions (each unit's busy output high while its
       stages hold a frame, ``front_busy`` and ``back_busy`` the OR of the
       units') and the mutant ``back_busy_terms_stuck_0`` cover the terms
       that ``STATUS.idle`` is made from, but not a fault in the idle
       register's own logic.

Release 2.1: revision D, a second layout of the same RTL
--------------------------------------------------------

Release 2.1 adds layout revision D beside revision C. It is a second layout
of the same RTL in an outline 15% smaller, with the same ports, pin edges
and pin order, and both speed grades are signed off from its one GDS. The
specification derives its outline and floorplan in its section "Compact
derivative, revision D". Revision C stays as release 2.0 built it, as the
block at the requirements' outline.

The RTL differs from release 2.0's only in the comment on
``strobe_error_q``, and the bench, the design files and the model are
unchanged. So no function is new to verify. What is new is a second set of
netlists, which must be equal to the RTL, and a second floorplan, which
must keep the specification's rules in the smaller outline.

Each revision is signed off in two configurations, one for each grade:

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 38

   * - Configuration
     - Layout
     - ``clk`` period
     - Design file
   * - ``witherite_psm``
     - C
     - 888.889 ps
     - ``design.json``
   * - ``witherite_psm-1250``
     - C
     - 800 ps
     - ``designs/witherite_psm_1250.json``
   * - ``witherite_psm-compact``
     - D
     - 888.889 ps
     - ``design.json``
   * - ``witherite_psm-compact-1250``
     - D
     - 800 ps
     - ``designs/witherite_psm_1250.json``

Revision D's configurations add one goal to the locked limits:
``die_area_um2`` at most 11,046. A die 15% below revision C's 12,995.5 um2
is 11,046.2 um2, and the goal is rounded down so that a die that passes is
at least 15% smaller. Revision D's die is 11,045.8 um2 (run r35).

``make signoff`` synthesizes once and builds both revisions from that
netlist. For each revision it runs:

* the sign-off command in both of its configurations, with every check;
* the own checks and their bad inputs at each grade, each revision in its
  own build folder and with its own settings file;
* the floorplan check on the final DEF, and the check of each SRAM's power
  in the drop analysis with its bad input.

The bench, coverage and mutant checks read the same RTL and design files
for both revisions. The gate-level runs and the ``equiv`` and ``rtl``
checks take each revision's own netlists, and only they can tell the two
layouts apart in function. After both revisions, ``make signoff`` holds
revision C's final DEF to release 2.0's (below). Every step runs even when
an earlier one fails, so revision C is judged in full whatever revision D
does. The record run r37 and the release run r38 sign off all four
configurations.

In run r37 the ``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``equiv`` and ``rtl`` checks passed in both revision D
configurations, with 14, 16, 3, 2, 24, 6 and 6 items, as in revision C's.

In run r35 the keep-out route check of the own checks was called with
revision C's settings and failed on revision D at 1.25 GHz. It now takes
the revision's settings file, and passed on revision D at 1.125 GHz.

Revision D's settings select the paired SRAM row, and its floorplan check
judges the row by these items in place of the single row's:

* each SRAM upright and flush with the core's north edge, its pins facing
  east, west, east and west from the west;
* SRAM 0 against the core's west edge, and SRAMs 1 and 2 back to back;
* channels A and B each at least 7.8 um wide, and each clear of the
  keep-out's x range;
* the control pins on M5 or M7 over the control region east of the row, and
  on M7 west of it;
* the 130 payload pins below the SRAM row, because SRAM 0's M4 obstruction
  leaves no room for an M4 pin beside it.

Its utilization item holds the floorplan within 1 point of the 64% that
sized the frozen core. The other items are those of revision C. In run r35
the check passed on revision D's placed and final DEF, with 0 faults in 77
items. Channel A lies at x 17.80 to 28.06 um and channel B at 61.50 to
71.76 um, both clear of the keep-out's 35.02 to 59.02 um, and the payload
pins lie between y 1.600 and 49.800 um, below the row's south edge at
50.88 um.

``make check-floorplan-bad LAYOUT_REVISION=D`` plants revision C's faults
in revision D's placed DEF and adds five of its own, each of which must
fail its own item.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Change to the placed DEF
     - Item that must fail
   * - ``channel-over-keepout``
     - SRAMs 1 and 2 move east by a third of the keep-out's width (8 um),
       so channel A reaches 36.06 um
     - channel A clear of the keep-out's x range
   * - ``channel-b-over-keepout``
     - SRAMs 1 and 2 move west by 8 um, so channel B starts at 53.50 um
     - channel B clear of the keep-out's x range
   * - ``pair-split``
     - SRAM 2 moves 1 um east
     - SRAMs 1 and 2 back to back
   * - ``sram-off-edge``
     - SRAM 0 moves 1 um east
     - SRAM 0 against the core's west edge
   * - ``payload-pin-high``
     - ``s_axis_tdata[0]`` moves to 5 um below the die's north edge
     - payload pins below the SRAM row

``make compare-revisions`` compares revision D's hand-off abstract with
revision C's. The pin names, directions, edges and layers must be the same,
in the same order along each edge. Its bad input (``make
compare-revisions-bad``) swaps two symbol pins of one layer and must fail
on the order. Revision C's abstract is still compared with release 1.4's
(``make compare-abstract``).

The one RTL change is a comment, so revision C's final DEF must stay
release 2.0's byte for byte. ``make revision-c-def`` (from release 2.2
``make released-def``) compares its sha256
with that of release 2.0's final DEF, and its bad input, the DEF with its
design name changed, must fail. In run r36 the final DEF was equal
(sha256 ``d0d4ba3fbe4f9b8e...``) and the changed DEF failed. So the
comment changed no logic, and the revision D cases added to the pin, macro
and spare scripts leave revision C's layout as it was.

The RTL, bench and model are shared, so CI runs the sign-off's front end
(lock, design, bench, coverage and mutants), the bench at 1.25 GHz,
``make model-test`` and ``make hand-mutants`` once. Its flow lane takes
revision C's steps and then the same steps for revision D from the same
synthesized netlist:

* the flow to placement at 800 ps, with ``flow-check`` on the placed
  layout;
* equivalence of the placed netlist with the RTL;
* the early sign-off of the placed DEF in both revision D configurations;
* the floorplan check of the placed DEF;
* the floorplan check's bad inputs, revision D's five among them,
  and the route check's.

The release run r38 gives CI's time with these steps.

Release 2.2: derivative 1P, revision E
--------------------------------------

Release 2.2 adds derivative 1P, the same block built from single-port
SRAMs only, and its layout revision E in revision C's slot. The
specification describes the memory set, the bank schedule and the
floorplan in its section "Single-port derivative 1P, revision E".
Revisions C and D are unchanged.

The systematic buffer is the only unit whose RTL differs. The define
``WPSM_MEMORY_1P`` replaces the two register files by ``wpsm_sysbanks``,
and the writer, the reader, their counters and the assertions on them are
shared by both sets. With the define off the synthesized netlist is
byte-identical to release 2.1's, so the two-port set needs nothing new.
Verification of 1P therefore rests on four things: the locked bench on the
1P RTL and netlists, a unit bench of the systematic buffer on both sets,
the assertions of the single-port rule, and the models of the new macros.

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 42

   * - Configuration
     - Layout
     - ``clk`` period
     - Design file
   * - ``witherite_psm-1p``
     - E
     - 888.889 ps
     - ``designs/witherite_psm_1p.json``
   * - ``witherite_psm-1p-1250``
     - E
     - 800 ps
     - ``designs/witherite_psm_1p_1250.json``

Both include the locked limits, the shared file, the revision E file (the
single-port macros with their models and their power in the drop
analysis) and the grade's file. The 1.25 GHz design file is generated from
the 1P base file, and ``make grade-design-check`` compares both pairs,
failing on a base file with one more run of the bench.

Locked bench
~~~~~~~~~~~~

The locked bench runs unchanged on the 1P RTL at both grades, every run
ending in BENCH PASS (the ``bench`` check, 16 of 16 items at each grade).
Its gate-level runs on the synthesized and final netlists passed
(``gatesim``, 24 of 24). On the 1P RTL the sign-off's coverage reached
100% of lines (450 of 450) and of branches (168 of 168), and its mutants
caught 29 of 30 drawn over all modules and 18 of 20 in control logic.
Of the mutants drawn in the new files, four were caught and one, the
reset term of the staging gate's enable stuck at 0, was set aside without
a proof, so the staging register's clear is not shown to matter at an
output; the assertion ``sign_stage_emptied_by_reset`` checks it. The
three survivors lie in units shared with the two-port set
(``wpsm_bit_sync``, ``wpsm_gearbox`` and ``wpsm_sign_pipe``) and are three
of the two-port draw's six, which RTL assertions catch in ``make
hand-mutants`` (``req_sync_meta_inverted``, ``gearbox_hold_stuck_1`` and
``sign_pipe_busy_stuck_0``) on the two-port RTL.

Unit bench of the systematic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/own/sysbuf_1p_tb.sv`` drives ``wpsm_sysbuf`` as the top does and
checks every fetched symbol word against a scoreboard built from the
specification: the labels of word ``8(m mod 8) + m/8`` for symbol word m,
the signs of words 2r + 1 and 2r for symbol word 32 + r, 64 fetches a
frame without a gap, the first 3 cycles after the frame's last word, and
nothing fetched of an aborted frame or of a frame cut by a reset. The same
bench runs on both memory sets (``make sysbuf-tests``), so the released
two-port buffer is its reference behaviour.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Stimulus
   * - ``back_to_back``
     - 8 frames at full rate
   * - ``stall_frame_end``
     - a stall of 1 to 3 cycles before each of words 56 to 63 and 0 to 7,
       one position a frame
   * - ``stall_pair``
     - a stall after each word 0 to 63 in turn, so between the two words of
       every sign pair and between pairs, a frame stalled after every even
       word, and a frame at half rate
   * - ``reset_mid_pair``
     - a core reset after an even word, while an earlier frame is still
       read, and with the odd word in the reset's first cycle
   * - ``reset_mid_frame``
     - a core reset at word counts 0 to 62, with the last word in the
       reset's cycle, and after a frame completes with the macros closed
   * - ``abort``
     - aborts mid-frame, mid-pair and after 63 words, and with no frame in
       progress
   * - ``scan_shift``
     - ``scan_en`` high for 40 or 90 cycles with random inputs, then a core
       reset and clean frames
   * - ``idle``
     - long idle windows: no fetch, no ``busy`` and no macro clock edge
   * - ``random``
     - random runs, gaps, aborts and resets, six seeds

All 14 runs passed on both sets. The control reset, the table loads and
idle at the top are the locked bench's ``ctrl_reset``, ``tables`` and
``idle`` runs on the 1P RTL.

The bench fails on a two-port buffer whose label read address is not
transposed (0 of 14 runs pass), on a 1P buffer whose read data is
selected by the current read slot instead of the registered one (7 of 8),
on sign rows read at even rows only and on swapped staging halves.

Weaknesses of the unit bench:

* A staging register that a core reset does not clear cannot be seen at
  the buffer's ports, since the next word 0 reloads it. The assertion
  ``sign_stage_emptied_by_reset`` checks it.
* A bank enable stuck on while the unit is busy passes the idle test,
  since the bank clocks run under the unit's own gate. The gate assertions
  of ``wpsm_sysbanks`` check it.
* The fetch latency of 3 cycles is fixed, as the specification fixes L,
  and ``fetch_signs`` of the frame's first half (parity signs in the
  mapper) is not compared.

Single-port rule
~~~~~~~~~~~~~~~~

``label_bank_read_and_write_apart`` and ``sign_bank_read_and_write_apart``
fail when a bank is read and written in one cycle. The rule holds only
while the first read follows a frame's last write by exactly one cycle, so
the bad input delays the reader by one cycle (``tests/own/mutate.py
--fault first-read-late``). ``make sysbuf-tests-bad`` runs the unit
bench's ``back_to_back`` test on it, with the scoreboard told of the later
fetch so that only the assertion can fail it, and requires the
assertion's failure: it fires 65 cycles after frame 0's last write, when
frame 2's word 0 is written into the bank that frame 0's last word is
read from. On the locked bench in four states the same copy fails the
``workload`` run, the assertion firing 20 times.

Further assertions of ``wpsm_sysbanks`` hold each bank's clock gate to its
accesses and the staging gate to an even word's write, and check that the
staged row is the row being written.

Macro models
~~~~~~~~~~~~

``sim/fakeram7_128x64.sv`` and ``sim/fakeram_32x46.sv`` have the kit's
pin names and widths. A write stores the whole word. A read gives the
stored word after the edge, and the read data holds after a cycle with no
access. After a write the read data takes the next word of a linear
feedback shift register, so a bench that sampled a written bank's output
sees a changing word (review finding RF-8). The same X assertions as the
matcher SRAM's model stand in both, and the four-state check of the own
checks binds its watcher to both.

Revision E's floorplan check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision E's settings select the bank columns (``BUFFER_PLAN =
columns``), and its floorplan check judges them by these items in place of
the two-port buffers':

* two label and two sign banks placed;
* every bank upright or flipped (R0 or MY);
* the west column's pins facing east and the east column's facing west,
  into the channel;
* each label bank over its own slot's sign bank, with their pin edges in
  line;
* the channel at least ``BANK_CHANNEL`` less one site wide;
* every bank and its halo clear of the keep-out;
* every bank south of the SRAM row and its halo.

In run r39 the check passed on revision E's placed and final DEF with 0
faults. ``make check-floorplan-bad LAYOUT_REVISION=E`` plants revision
C's eight faults and five of revision E's own, each of which must fail its
own item.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Fault
     - Change to the placed DEF
     - Item that must fail
   * - ``bank-unplaced``
     - one label bank unplaced
     - banks placed
   * - ``bank-rotated``
     - one bank turned R180
     - upright or flipped
   * - ``bank-facing-away``
     - the east column mirrored, its pins facing east
     - east column facing west into the channel
   * - ``bank-in-keepout``
     - the west column moved into the keep-out's corner
     - banks clear of the keep-out
   * - ``label-off-column``
     - slot 1's label bank moved 1 um east
     - label bank over sign bank in the east column

Abstract
~~~~~~~~

Revision E takes revision C's frozen pin script without refitting.
``make compare-revisions`` compares revision E's hand-off abstract with
revision C's in full: the macro's name, class, origin and size, and every
pin's direction, use and shapes. The obstructions could differ with the
macros, so the comparison lists by layer the area that each abstract
obstructs and the other leaves free; both abstracts obstruct every layer
over the whole outline, and both lists are empty. Its bad input moves the
first pin's shape (``clk``, on M5) by 0.144 um and must fail on that pin's
shapes. Revision D's comparison of pin order is unchanged. ``make
compare-abstract LAYOUT_REVISION=E`` runs the same comparison of revision
E.

Released layouts
~~~~~~~~~~~~~~~~

The scripts that place, power and check the macros now find them by
query, and the constraints derate every kit macro by pattern. ``make
released-def`` compares the final DEF of revision C with release 2.0's and
that of revision D with release 2.1's by their SHA-256, and its bad input,
a DEF with its design name changed, must fail for each. They hold at
commit ``626b68f``; release 2.3 changes the RTL, so neither the sign-off
nor CI runs them.

Drop analysis of revision E
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.3 the 1P configurations include the single-port set's own
locked limits, which give 2.4 mW to ``fakeram7_128x64``, and the
sign-off's power and IR checks and the standard-cell power goal run on
revision E. The macro-power check reads the 1P sign-off's 1.25 GHz output.

CI
~~

CI runs in four lanes on 15 cores: the two-port front end and bench at
1.25 GHz (4 threads); revisions C and D's flow steps (4 threads); the
model's tests, ``make hand-mutants`` (3 builds), the unit bench and its
bad input; and the 1P front end (lock, design, bench, coverage and
mutants), the 1P bench at 1.25 GHz and revision E's synthesis, flow to
placement at 800 ps, equivalence, early sign-off at both grades, floorplan
check and bad inputs (4 threads) (review findings RF-6 and RF-9).

Release 2.3
-----------

Release 2.3 mends two faults of the reset handling, and the bench checks
each with rounds added to its reset runs (section "Runs"). Each round was
first run on release 2.2's RTL, where it fails, and then on the mended
RTL, where it passes, on both memory sets:

* ``ctrl_reset``: on release 2.2's RTL the ``STATUS`` read after a short
  control reset returned the abandoned read's SRAM data in five rounds
  (``read 0x0008: 0x75259206 00, expected 0x00000001 00``), and the core's
  executed-tag and ``one_command`` assertions fired in the rounds with one
  or two earlier accesses, where the ports show nothing. Without the new
  rounds the run passes on that RTL.
* ``core_reset``: on release 2.2's RTL the three staging rounds read the
  ``.lo`` half back as 0 (``read 0x8e08: 0x00000000 00, expected
  0x5a5a072e 00``), and so did the run's earlier staging check, which now
  expects the kept value.

The assertion ``core_holds_ctrl_reset`` in the top checks that the core's
view of the control reset covers the control side's reset and the three
``clk`` edges after it. With the hold taken out of the RTL, it fires in
the ``ctrl_reset`` run. The assertion ``staging_kept_through_reset`` in
the control registers checks that a core reset leaves the staging
register.

The twelve runs take 32.5 s together on the two-port RTL and 29.1 s on
the 1P RTL in the sign-off's bench build. In run r43 the sign-off's
coverage reached 100% of lines (443 of 443) and branches (164 of 164) on
the two-port RTL, and its mutants caught 28 of 30 over all modules and 16
of 20 in control logic; on the 1P RTL coverage reached 100% of lines (449 of 449) and branches (166 of 166), and the mutants caught 29 of 30 and 18 of 20.

Weaknesses of the new rounds:

* In the control-reset rounds with one or two earlier accesses, the
  abandoned read carries another tag than the next access, so only the
  RTL assertions see its execution; the ports show nothing.
* The core-reset rounds of the short pulses pass on release 2.2's RTL as
  well; they check the outcome that the interface note gives.
* Pulses that fall late in the cycle after edge 0 expose nothing on
  release 2.2's RTL and only widen the coverage of phases.
* The bench's copy of the staging register starts unknown, and no run
  reads a half that no ``.lo`` write has set since power-up.

Known limits
------------

* The macros' timing views are typical only, so every path through them
  is an estimate with a 10% derate.
* In the four-state simulator the register-file model's checks for unknown
  enables fire at the first three ``clk`` edges of power-up, in both the
  label and the sign buffer, since the macro enables are known only after
  the 3rd edge. The interface note allows this, the macros' contents are not
  defined at power-up in any case, and the Verilator runs that the sign-off
  command judges start from known values.
* Only the directed episodes take an access at the 2nd or 3rd
  ``ctrl_clk`` edge of a core reset, three at each with seed 1. The random
  ones always take it at the 1st.
* An access whose own status is SLVERR (an unmapped read, or ``RATE``
  while ``CTRL.enable`` is 1) cannot show whether a response by the 4th
  edge after ``rst_n`` falls was its own or an early reset SLVERR.
* A core reset after a short ``rst_n`` pulse lasts a single cycle. The
  register block's held-response assertion fired on it in the four-state
  simulator until the assertion sampled the reset in its antecedent.
* No antenna rule is judged at sign-off. The ASAP7 kit carries no antenna
  rules, so the sign-off reports its antenna check as not applicable ("the
  kit has no antenna rules"), as it has in every release. The router runs
  its own antenna check, which found 0 violations at global route and 0 nets
  and 0 pins in violation after detailed routing, for revision C (run r36)
  and revision D (run r35). That check knows only what the LEF files give,
  and none of the kit's LEF files (technology, standard cells or macros)
  gives an antenna rule or an antenna area. The count shows that the check
  ran, not that the block is free of antenna faults.
* ``sym_data``'s slowest arc at SS is 353.9 ps in revision C, 366.5 ps in
  revision D and 373.6 ps in revision E, and 203.2, 207.8 and 211.4 ps at
  FF (run r44's hand-off models). All are within the 418 ps that 1.25 GHz
  leaves inside the block and within the flow's ECO target of 373 ps but
  for revision E's 0.6 ps over it, and above release 1.1's 344.5 ps
  (review finding R7-3).
* The flow's ECO repairs output arcs only. The setup arcs of the inputs
  are checked, not repaired: the constraints count an input's outside
  delay from the mean clock arrival, which leaves its arc that much inside
  its budget whenever the sign-off's setup passes. The ECO foretells the
  model's arc from the timer by an offset taken before the repair, and
  only the model written after routing decides; revision E's slowest
  symbol arc came out 0.6 ps over the ECO's target (run r44). The stage's
  arc check is seen to fail on the model from before the ECO at a period
  100 ps shorter (``make eco-arcs-bad``), not on a stage run whose repair
  fell short.
* The density of each region of revision D is measured
  (``make region-density``), not checked. No target fails on an overfilled
  region.
