Releases
========

Every release is named by its commit, since a clone need not hold tags, and
is rebuilt from it (``git checkout COMMIT``, then ``make signoff`` and
``make handoff``). The bench was locked as release 1.4's patched bench
from release 2.0 to 2.2, and the locked limits of release 2.3 add a file
for derivative 1P, so a rebuild of an earlier release beside today's
locked limits may fail its lock item.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Release
     - Commit
     - Layout
     - Content
   * - 1.0
     - ``c563a13``
     - revision A
     - the first signed-off block at 1.125 GHz
   * - 1.1
     - ``5ff7e0b``
     - revision A
     - the parity solve behind a hold register, standard-cell power 10%
       lower
   * - 1.2
     - ``b28ea08``
     - revision A
     - zeros on ``sym_data`` while ``sym_valid`` is low, a functional ECO
   * - 1.3
     - ``47fc1cc``
     - revision B
     - a new layout with 35 spare groups
   * - 1.4
     - ``af74f91``
     - revision B
     - ``STATUS.strobe_error`` as a metal-only change on the spare cells
   * - 2.0
     - ``57e38f0``
     - revision C
     - the bit in the RTL, a new layout signed off at 1.125 and 1.25 GHz
   * - 2.1
     - ``bce7463``
     - revisions C and D
     - revision D, a derivative 15% smaller, beside revision C
   * - 2.2
     - ``583d49a``
     - revisions C, D and E
     - derivative 1P with single-port SRAMs, revision E in revision C's slot
   * - 2.3
     - ``415d92c``
     - revisions C, D and E
     - control and core reset faults mended, reset pins bounded, new
       layouts of all three revisions
   * - 2.4
     - ``4463d90``
     - revisions C, D and E
     - every port arc within its budget at both grades, by the flow's ECO
       on the routed layouts

Release 2.4
===========

Release 2.4 of ``witherite_psm`` brings every port arc of the hand-off
models within its inside budget at both grades, in all three revisions.
The RTL, constraints, ports, registers, clocks, modes and speed grades are
release 2.3's; the flow's ECO stage resizes a few cells on the routed
layouts of release 2.3, whose placement and routing are otherwise kept.
Release 2.4 is commit ``4463d90``, which run r44 built from a clean
clone and recorded, and run r45 held to the release bars.

What changed, and why
---------------------

* Port arcs. The constraints count a port's outside delay from the
  registers' mean clock arrival, while the hand-off models count its arc
  from the block's clock pin, with the register's own clock insertion in
  it. In release 2.3 the ``s_axis_tready`` register of revisions C and E
  was clocked late enough that its arc exceeded the 373 ps that 1.25 GHz
  leaves inside the block, though the constraints were met. The flow's ECO
  stage now writes a model of the routed block at SS as the hand-off does,
  holds every output arc 5 ps inside its budget at 1.25 GHz and the symbol
  port's 45 ps inside, by sizing, threshold swaps and buffers on those
  paths alone, and fails when any port's arc is left over its budget
  (review finding RF-11).
* Port-arc check. ``make handoff`` now also holds the AXI4-Lite outputs and
  the setup times of the payload and AXI4-Lite inputs to their budgets, and
  each group has a late port among its bad inputs.
* Specification. Three sentences that still described release 2.2's
  layouts now say that release 2.3 gave revisions C and D new layouts.

Results
-------

.. list-table:: Three revisions at both grades, run r44 (commit ``4463d90``); 1.125 GHz; 1.25 GHz
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision D
     - Revision E
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - cells that the ECO resized or added for the port arcs
     - 1
     - 4
     - 7
   * - ``s_axis_tready`` arc at SS (budget 462; 373 ps)
     - 359.5 ps (386.1 in 2.3)
     - 341.7 ps (341.7)
     - 338.3 ps (376.7)
   * - slowest ``sym_data`` arc at SS (budget 507; 418 ps)
     - 353.9 ps (353.9)
     - 366.5 ps (379.5)
     - 373.6 ps (378.7)
   * - setup at SS, clock groups
     - +136.2; +47.3 ps
     - +125.1; +36.3 ps
     - +116.3; +27.4 ps
   * - hold at SS, FF
     - +28.4, +8.3 ps
     - +34.0, +9.6 ps
     - +34.0, +9.1 ps
   * - standard-cell power at full load
     - 10.469; 11.619 mW
     - 10.733; 11.912 mW
     - 10.925; 12.124 mW
   * - IR drop, worst rail
     - 0.93%; 1.03%
     - 1.21%; 1.35%
     - 0.87%; 0.97% (``VDD``)

Run r44 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``4463d90`` on 8 threads: SIGNOFF PASS in all six configurations, the own
checks and their bad inputs, the ECO's arc check and its bad input, the
floorplan checks, the unit bench of the systematic buffer with its bad
input, and ``make macro-power`` with its bad input. ``make handoff`` per
revision, ``make compare-abstract ABSTRACT_REF=af74f91`` and ``make
compare-revisions`` ran on the same build, each with its bad inputs. Run
r45 ran ``signoff run --release`` for each of the six configurations on
the same build, against r44's record: SIGNOFF PASS, 29 checks each. CI
passed, 23 steps, on ``4463d90``.

Open items
----------

* ``sym_data``'s slowest arc at SS is 353.9 ps in revision C, 366.5 ps in
  revision D and 373.6 ps in revision E (review finding R7-3), within the
  418 ps budget at 1.25 GHz and above release 1.1's 344.5 ps.
* ``strobe_error_q`` stays on the ungated ``clk`` (RE-5).
* The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate, in the sign-off and in the hand-off
  Liberty models.
* The staging register is unknown at power-up until the first ``.lo``
  write, as the interface note states.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, at either grade.

Release 2.3
===========

Release 2.3 of ``witherite_psm`` mends two faults in the control port's
reset handling and restores the reset pins' timing bound, with new layouts
of revisions C, D and E built from the mended RTL and signed off at both
grades. Ports, registers, clocks, modes and speed grades are unchanged, and
every frame is bit-exact against the model as before. The locked limits
add a file for the single-port set, so revision E is now signed off by the
sign-off command, and the top-level bench is no longer locked.
Release 2.3 is commit ``415d92c``, which run r43 built from a clean clone
and recorded. No run applied the release bars (section "Open items").

What changed, and why
---------------------

* Control reset in the core. A control reset pulse shorter than a
  ``ctrl_clk`` cycle reached the core's copy of the reset at two ``clk``
  edges only, while the control side took its reset at the 8th ``clk``
  edge. A read taken at the 1st ``ctrl_clk`` edge of the pulse reached the
  core after its flush had ended and was executed, and its response, tag
  1, was taken by the first access after the reset, whose tag had
  restarted. The core's view of the control reset is now held eight
  ``clk`` edges past its synchronizer's release, from the 4th ``clk`` edge
  after the fall to the 13th after the rise, so it covers the control
  side's reset and the three edges in which the last request toggle
  reaches the command register. An assertion checks that cover.
* Staging register. A ``.hi`` write after a core reset stored zeros in the
  low half, since the core reset cleared the staging register but kept the
  table. The register has no reset now and keeps its contents through
  either reset, as the tables do; it is unknown at power-up until the
  first ``.lo`` write.
* Reset pins. The functional constraints bound the reset pins by one
  ``ctrl_clk`` period, which let a pin reach a ``clk`` catch flop two edges
  late. They now bound the pins by 100 ps, below the clock insertion at
  the catch flops at either corner (115.1 ps at FF, the smallest insertion of either clock in revisions C
  and D, run r43), so the interface note's edge
  counts hold. In shift the reset pins change 2 ns into the cycle, as every
  pin does at the tester, since the flow cannot give the catch flops'
  removal check in shift the delay that a pin changing at the clock edge
  would need within the 100 ps bound.
* Bench. The ``core_reset`` and ``ctrl_reset`` runs add the short-reset
  reads and the staging rounds, and fail on release 2.2's RTL. The
  ``core_reset`` run's check that the staging register returns to 0 now
  checks that it keeps its value.
* Sign-off. The 1P configurations include the new locked limits, with
  2.4 mW for ``fakeram7_128x64``; ``make drop-1p`` and the pending rows are
  gone (review finding RF-10). ``make released-def`` no longer runs in the
  sign-off, since the layouts are new; it holds at ``626b68f``.
* Interface note. Nine sentences on the control port, the symbol output,
  ``STATUS.idle`` and the resets were made true and complete, and the
  integration note gives the frame latency by rate.

Results
-------

.. list-table:: Three revisions at both grades, run r43 (commit ``415d92c``); 1.125 GHz; 1.25 GHz
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision D
     - Revision E
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, clock groups
     - +136.2; +47.3 ps
     - +125.1; +36.3 ps
     - +116.3; +27.4 ps
   * - reset pins to catch flops, slack against 100 ps
     - +39.6 ps
     - +66.0 ps
     - +41.8 ps
   * - hold at SS, FF
     - +28.4, +8.3 ps
     - +34.0, +9.6 ps
     - +35.3, +9.1 ps
   * - standard-cell power at full load
     - 10.469; 11.619 mW
     - 10.733; 11.911 mW
     - 10.924; 12.124 mW
   * - IR drop, worst rail
     - 0.93%; 1.03%
     - 1.21%; 1.35%
     - 0.87%; 0.97% (``VDD``)
   * - ``s_axis_tready`` arc at SS (budget 462; 373 ps)
     - 386.1 ps, over at 1.25 GHz
     - 341.7 ps
     - 376.7 ps, over at 1.25 GHz

Run r43 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``415d92c`` on 8 threads: SIGNOFF PASS in all six configurations, the own
checks and their bad inputs, the floorplan checks, the unit bench of the
systematic buffer with its bad input, and ``make macro-power`` with its bad
input. ``make handoff`` per revision, ``make compare-abstract
ABSTRACT_REF=af74f91`` and ``make compare-revisions`` ran on the same
build, each with its bad inputs. CI passed, 23 steps, on ``415d92c``.

Open items
----------

* The ``s_axis_tready`` arc in the hand-off models is 386.1 ps at SS in
  revision C and 376.7 ps in revision E, over the 373 ps that 1.25 GHz
  leaves inside the block by 13.1 and 3.7 ps, and ``make handoff`` fails
  its port-arc check on them. In revision C the register is
  clocked 216 ps after the clock pin in the model and drives the port
  through an ``INVx1`` shared with two other loads and the port's
  ``BUFx2``; the sign-off's port timing, counted from the mean clock
  arrival, passes with 117.9 ps. An ECO that sizes up the two cells would
  close it, and the layouts would then need their sign-off again.
* No run applied the release bars. The sign-off refuses ``--release`` with
  ``--record`` in one run, and a whole run takes about two hours here, so
  only the recording run fitted.
* ``sym_data``'s slowest arc at SS is 353.9 ps in revision C, 379.5 ps in
  revision D and 378.7 ps in revision E (review finding R7-3), within the
  418 ps budget at 1.25 GHz and above release 1.1's 344.5 ps.
* ``strobe_error_q`` stays on the ungated ``clk`` (RE-5).
* The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate, in the sign-off and in the hand-off
  Liberty models.
* The staging register is unknown at power-up until the first ``.lo``
  write, as the interface note states.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, at either grade.

Release 2.2
===========

Release 2.2 of ``witherite_psm`` adds derivative 1P, the same block built
from single-port SRAMs only, for a chip whose memory set has no two-port
register file. It has the same function, ports, clocks, modes and speed
grades, is bit-exact against the model and passes the locked bench
unchanged. Its layout, revision E, is a drop-in for revision C's slot:
revision C's die, keep-out and every pin shape. Revisions C and D stay as
released, and their final DEFs are releases 2.0's and 2.1's byte for byte.
The lock is unchanged.
Release 2.2 is commit ``583d49a``, which the release run r41 built from a
fresh clone without tags. Run r40 recorded the sign-off of all six
configurations at commit ``0c881cf``. Revisions C and D are signed off at
both grades. Revision E is not: the locked limits' macro power for a
two-port macro stops the sign-off's power run on its layout (section
"Open items").

What changed, and why
---------------------

* Memory set. Each frame slot of the systematic buffer has its own label
  bank (``fakeram7_128x64``, 64 of 128 words) and sign bank
  (``fakeram_32x46``, a row holding the signs of two systematic words,
  written whole from a 16-bit staging register). One macro a label bank
  keeps the macro power of the drop analysis low (review finding RF-2);
  the router reached the sign bank's pins, so the fallback of two
  ``fakeram_64x20`` was not needed (RF-5).
* Schedule. A bank is written or read in a cycle, never both, because the
  first read follows a frame's last write by exactly one cycle. Closure
  stages may go only before the systematic word register or after the
  read data (RF-1). Assertions check the rule, and they fail on a reader
  one cycle late.
* Read data. The mapper's data is selected by the slot registered with the
  read, and the new macros' models return a pseudo-random word after a
  write, so that a two-state bench sees logic that uses a written bank's
  output (RF-8).
* Build. ``MEMORY_SET`` selects the design file and with it the sources,
  the define ``WPSM_MEMORY_1P``, the macros, their views and models and
  the synthesis folder. The macro placement, macro grid, floorplan check
  and the SDC's macro derate find macros by query or pattern (RF-3). The
  1P design file is a base file of its own with a generated 1.25 GHz twin.
  The two-port netlist is unchanged.
* Floorplan. Revision E keeps revision C's outline, pins and SRAM row. The
  banks stand in two columns, each a label bank over its sign bank,
  facing one 10 um channel with the systematic word register, the staging
  register and the read multiplexers; the mapper lies east of them
  (RF-5). The first floorplan met both grades (run r39), and the
  floorplan check holds the banks to it with five bad inputs.
* Abstract. Revision E takes revision C's frozen pin script without
  refitting, and ``make compare-revisions`` compares its abstract with
  revision C's in full (RF-4).
* Sign-off. Six configurations from the locked limits, the shared file, a
  revision file and a grade file; the macros moved from the shared file
  into one file per memory set. ``make signoff`` builds the three
  revisions and checks revisions C and D's final DEFs against their
  releases' (``make released-def``). ``make handoff`` writes the three
  layouts' views.
* Tests. A unit bench of the systematic buffer runs on both memory sets,
  with frames back to back, stalls around frame ends and inside sign
  pairs, resets mid-pair and mid-frame, aborts, scan shift and idle. CI
  runs the 1P front end, the unit bench and revision E's flow steps in a
  fourth lane (RF-6, RF-9).
* README. The results table has one column per revision (R9-1).

Results
-------

.. list-table:: Three revisions at both grades, run r40 (commit ``0c881cf``); 1.125 GHz; 1.25 GHz
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Revision C
     - Revision D
     - Revision E
   * - die
     - 12,995.5 um2
     - 11,045.8 um2 (goal 11,046)
     - 12,995.5 um2, revision C's
   * - setup at SS
     - +167.7; +78.9 ps
     - +174.2; +85.3 ps
     - +136.0; +47.1 ps
   * - hold at SS, FF
     - +25.8, +7.7 ps
     - +24.6, +6.3 ps
     - +35.8, +7.3 ps
   * - scan shift at 5 ns
     - +2,016 ps
     - +1,984 ps
     - +2,083 ps
   * - throughput (ratio), frame latency
     - 36.0; 40.0 (1.000), 13 cycles
     - the same
     - the same
   * - standard-cell power at full load, sign-off
     - 10.516; 11.671 mW
     - 10.473; 11.623 mW
     - 10.462; 11.611 mW (``make drop-1p``)
   * - the same, own check; idle, half duty
     - 10.491; 11.644 mW; 6.2%, 57.4%
     - 10.449; 11.597 mW; 4.8%, 56.6%
     - 10.428; 11.574 mW; 5.2%, 57.1%
   * - IR drop, worst rail
     - 0.78%; 0.87% (``VDD``)
     - 1.29%; 1.44% (``VDD``)
     - 0.85%; 0.94% (``VSS``, ``make drop-1p``)
   * - SRAM power in the drop analysis at 1.25 GHz
     - 5.22 to 5.29 mW; 6.62, 9.10 mW
     - 5.23 to 5.30 mW; 6.62, 9.12 mW
     - 5.22 to 5.29 mW; 5.81, 5.81 mW; 2.21, 2.21 mW
   * - flops behind clock gates; SLVT share
     - 98.9%; 2.0%
     - 98.9%; 1.4%
     - 98.9%; 1.1%
   * - clock insertion at SS; skew on ``clk``
     - 230.2 ps; 23.6 ps
     - 223.2 ps; 22.1 ps
     - 231.2 ps; 21.8 ps
   * - slowest arcs at SS, ``sym_data``, ``sym_valid``, ``s_axis_tready``
     - 361.9, 329.9, 348.1 ps
     - 387.6, 361.3, 349.5 ps
     - 377.0, 329.1, 366.6 ps
   * - spare groups; farthest register (``clk``, ``ctrl_clk``)
     - 35; 22.30, 18.58 um
     - 30; 22.36, 13.28 um
     - 35; 22.95, 17.12 um
   * - cells; wire; vias
     - 22,966; 180,293 um; 246,954
     - 23,084; 168,431 um; 243,369
     - 23,046; 184,017 um; 247,715

Run r40 gave SIGNOFF PASS for revisions C and D at both grades, with 28
checks passed in each, and their final DEFs equal to releases 2.0's and
2.1's. Revision E passed 25 checks at each grade, with its power, IR and
standard-cell power goal open as ``signoff/pending`` lists them. ``make
drop-1p`` ran those checks with the locked limits' entry for
``fakeregfile_128x64`` left out and passed at both grades, every bank above
its floor at 1.25 GHz. The own checks passed at both grades of all three
revisions and failed on each bad input. ``make handoff`` read back all 13
views of each revision, revision C's abstract equals release 1.4's,
revision D's pins equal revision C's in order, and revision E's abstract
equals revision C's in size and every pin shape.

The release run r41 built commit ``583d49a`` from a fresh clone without
tags. ``make signoff SIGNOFF_FLAGS=--release`` took 76.8 minutes and gave
SIGNOFF PASS in the four configurations of revisions C and D with 29
checks each, the lock and record checks among them. Revision E's two
configurations passed 26 checks and failed power, IR and the power goal,
which the release bars do not allow open, and every other step of
revision E passed. ``make handoff`` took 121 seconds for the three
revisions and ``make compare-abstract ABSTRACT_REF=af74f91`` 128 seconds,
and ``make compare-revisions`` passed. The three final DEFs and every
hand-off view equal r40's, the GDS and SPEF files up to their time stamps.
CI passed on commit ``0c881cf``, 23 steps in 11.1 minutes, and on
``986f7a0``, the release commit with its record, in 8.8 minutes.

Revision E pays for its bank columns in slack, not in power: its setup
slack is 31.8 ps below revision C's at both grades, the parity hold
registers reaching the mapper across the bank channel, while its
standard-cell power is within 0.1 mW of revision C's and its drop stays
below 1% on both rails.

Open items
----------

* Revision E is not signed off by the sign-off command. The locked limits
  give the drop analysis 2.4 mW for ``fakeregfile_128x64``, a macro that
  revision E does not hold, and the sign-off stops its power run on it.
  Revision E's power and IR checks and its standard-cell power goal stand
  in ``signoff/pending``, and ``make drop-1p`` stands in for them. The
  requirements give 2.4 mW to every 128x64 macro; the locked limits name
  only the two-port one.
* ``sym_data``'s slowest arc at SS is 361.9 ps in revision C, 387.6 ps in
  revision D and 377.0 ps in revision E (review finding R7-3), within the
  418 ps budget at 1.25 GHz and above release 1.1's 344.5 ps.
* ``s_axis_tready``'s arc in revision E, 366.6 ps, leaves 6.4 ps of the
  373 ps that the faster grade allows inside the block.
* ``strobe_error_q`` stays on the ungated ``clk`` (RE-5).
* The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate, in the sign-off and in the hand-off
  Liberty models.
* Six mutants of the two-port draw survive and three of the 1P draw, all
  in units that both sets share; RTL assertions catch each in ``make
  hand-mutants``, which runs on the two-port RTL.
* The locked bench's weaknesses stand, each with its cover in the
  verification note, and the unit bench of the systematic buffer has its
  own, listed there.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, at either grade.

Release 2.1
===========

Release 2.1 of ``witherite_psm`` adds layout revision D, a second layout of
the same RTL for a slot at least 15% smaller than revision C's. Its die is
117.558 x 93.960 um (11,045.8 um2, against 12,995.5 um2), with the same
541 ports on the same edges and layers and in the same order, and its one
GDS is signed off at 1.125 GHz and at 1.25 GHz. Revision C, release 2.0's
layout, stays as the block that meets the requirements' outline. Its final
DEF, hand-off and abstract are release 2.0's. The RTL changed only in a
comment, and the lock is unchanged.
Release 2.1 is commit ``bce7463``, which the release run r38 built from a
fresh clone without tags. Run r37 recorded the sign-off of all four
configurations at commit ``8de0657``.

What changed, and why
---------------------

* Outline. The die goal of at most 11,046 um2 is 85% of revision C's die,
  rounded down, and stands in revision D's two configurations only
  (review finding RE-4). The core of 2,137 sites by 340 rows is the largest
  1.25:1 rectangle within it, with revision C's margins. The synthesized
  cells, their scan flops and the macros fill it to 64.4% at the
  floorplan, so revision D has its own utilization, frozen after the trial
  (RE-3; specification, section "Compact derivative, revision D").
* SRAM row. A single row of four SRAMs with their channels puts a channel
  over the keep-out's x range in any order, and leaves about 8 um for the
  control region (RE-1, RE-2). The row is built as two back-to-back pairs,
  each pair sharing one 10.26 um channel, channel A west and channel B east
  of the keep-out, with a 28 um control region east of the row. The trial
  (run r35) kept every region within 2.3 points above the block's density,
  so its floorplan was kept. The floorplan check fails on a channel over
  the keep-out's x range.
* Pins. ``PINS_FIT`` maps each edge of revision C's pins onto the new
  outline, keeping edge, layer and order. The payload goes below the SRAM
  row, since SRAM 0 lies against the west edge above it (RE-6).
  ``make compare-revisions`` holds revision D's abstract to revision C's.
* One set of scripts. The floorplan, pin, macro, grid and spare scripts
  find objects by query and take each revision's plan from
  ``flow/revision_c.mk`` or ``flow/revision_d.mk``; ``LAYOUT_REVISION``
  picks one. Both revisions take one synthesized netlist.
* Sign-off. Four configurations, each made of the locked limits, a common
  file, a revision file and a grade file. ``make signoff`` builds both
  revisions and signs each off at both grades with the own checks, then
  checks revision C's DEF against release 2.0's (``make revision-c-def``).
  ``make handoff`` writes both revisions' views.
* Review of release 2.0. ``strobe_error_q``'s comment no longer names a
  spare flop, and its clock is unchanged (R8-1, RE-5; revision C's DEF
  stayed release 2.0's in run r36). The README is a short page again, and
  the release history is kept here (R8-2). The runs table records the
  global-route overflow of every run from r35 on and has a revision column
  (R8-3). The README and the verification note state that the sign-off's
  antenna check has no rules to apply on this kit, with the router's own
  count (R8-4).

Results
-------

.. list-table:: Both revisions at both grades, run r37 (commit ``8de0657``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - C, 1.125 GHz
     - C, 1.25 GHz
     - D, 1.125 GHz
     - D, 1.25 GHz
   * - die
     - 12,995.5 um2
     - one GDS
     - 11,045.8 um2 (goal 11,046)
     - one GDS
   * - setup at SS
     - +167.7 ps
     - +78.9 ps
     - +174.2 ps
     - +85.3 ps
   * - hold at SS, FF
     - +25.8, +7.7 ps
     - the same
     - +24.6, +6.3 ps
     - the same
   * - scan shift at 5 ns
     - +2,016 ps
     - the same
     - +1,984 ps
     - the same
   * - throughput (ratio), frame latency
     - 36.0 (1.000), 13 cycles
     - 40.0 (1.000), 13 cycles
     - 36.0 (1.000), 13 cycles
     - 40.0 (1.000), 13 cycles
   * - standard-cell power at full load, sign-off
     - 10.516 mW
     - 11.671 mW
     - 10.473 mW
     - 11.623 mW
   * - the same, own check; idle, half duty
     - 10.491 mW; 6.2%, 57.4%
     - 11.644 mW; 6.2%, 57.4%
     - 10.449 mW; 4.8%, 56.6%
     - 11.597 mW; 4.8%, 56.6%
   * - IR drop, worst rail (``VDD``)
     - 0.78%
     - 0.87%
     - 1.29%
     - 1.44%
   * - SRAM power in the drop analysis
     -
     - 5.22 to 5.29 mW; 6.62, 9.10 mW
     -
     - 5.23 to 5.30 mW; 6.62, 9.12 mW
   * - flops behind clock gates; SLVT share
     - 98.9%; 2.0%
     - the same
     - 98.9%; 1.4%
     - the same
   * - clock insertion at SS; skew on ``clk``
     - 230.2 ps; 23.6 ps
     - the same
     - 223.2 ps; 22.1 ps
     - the same
   * - slowest arcs at SS, ``sym_data``, ``sym_valid``, ``s_axis_tready``
     - 361.9, 329.9, 348.1 ps
     - the same
     - 387.6, 361.3, 349.5 ps
     - the same
   * - spare groups; farthest register (``clk``, ``ctrl_clk``)
     - 35; 22.30, 18.58 um
     - the same
     - 30; 22.36, 13.28 um
     - the same
   * - cells; wire; vias
     - 22,966; 180,293 um; 246,954
     - the same
     - 23,084; 168,431 um; 243,369
     - the same

Run r37 gave SIGNOFF PASS in all four configurations with 28 checks passed
in each. It ran with ``--record``, which wrote the rows of all four into
``runs/signoff.csv``. The own checks passed at both grades of both
revisions and failed on each bad input, the final floorplan checks found no
fault, every SRAM was analysed at its 1.25 GHz power or above, and revision
C's final DEF equalled release 2.0's. On the same build ``make handoff``
read back all 13 views of each revision, ``make compare-abstract`` found
revision C's abstract equal to release 1.4's, and ``make compare-revisions``
found revision D's 541 pins on the same edges and layers, in the same order,
as revision C's. Each of these checks failed on its bad inputs.

The release run r38 built commit ``bce7463`` from a fresh clone without
tags. ``make signoff SIGNOFF_FLAGS=--release`` took 74.1 minutes and gave
SIGNOFF PASS in all four configurations with 29 checks each, the lock and
record checks among them, with every other step of r37. ``make handoff``
took 111 seconds for both revisions and ``make compare-abstract
ABSTRACT_REF=af74f91`` 214 seconds, and ``make compare-revisions`` passed.
Both final DEFs and every hand-off view equal r37's. CI passed on the
release commit, 14 steps in 11.1 minutes.

Revision D trades area for density. Its cells fill 69.4% of the core at the
end against 58.9%, it has 6.6% less wire, and its worst ``VDD`` drop, just
east of the keep-out, is 1.44% against 0.87%. Its setup slack is about
6.5 ps better at both grades, its hold at FF 1.4 ps smaller, and its idle power
share lower, 4.8% against 6.2%.

Open items
----------

* ``sym_data``'s slowest arc at SS is 361.9 ps in revision C and 387.6 ps
  in revision D (review finding R7-3), within the 418 ps budget at
  1.25 GHz and above release 1.1's 344.5 ps.
* ``strobe_error_q`` stays on the ungated ``clk`` (RE-5).
* The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate, in the sign-off and in the hand-off
  Liberty models.
* The six mutants of the sign-off's draw that survive are those of releases
  1.0 to 2.0, and RTL assertions catch each in ``make hand-mutants``.
* The locked bench's weaknesses stand, each with its cover in the
  verification note.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, at either grade.

Release 2.0
===========

Release 2.0 of ``witherite_psm`` is layout revision C, a new layout from the
RTL built at a ``clk`` period of 800 ps, and one GDS serves two speed
grades. It is signed off at 1.125 GHz against the locked limits, as every
release so far, and at 1.25 GHz against the faster grade's own targets
(specification, section "Speed grades"). The function is release 1.4's,
with ``STATUS.strobe_error`` now built in the RTL. Ports, pins, outline and
abstract are those of release 1.4, so the block drops into the same slot.
Release 2.0 is commit ``57e38f0``, which the release run r34 built from a
fresh clone without tags. Run r32 built commit ``0319249`` with ``make
signoff SIGNOFF_FLAGS=--record``, which builds the layout once and signs it
off at both grades.

What changed, and why
---------------------

* Speed grade. The transponder's faster product runs every slice at
  1.25 GHz, 40 real dimensions a nanosecond at 32 lanes. The functional
  constraints read the period of ``clk`` from ``CLK_PERIOD_PS``, the flow
  builds at 800 ps from synthesis on, and each grade's configuration sets
  the period. The two configurations share
  ``signoff/witherite_psm.common.toml`` and differ only in the period, the
  design file and their goals.
* Closure. Triage of the trial layout by unit found no group missing at
  800 ps, the worst keeping +70.3 ps after routing, so no pipeline stage,
  wire change or SLVT was added and the latency is release 1.4's (run r31).
  The payload clock gates kept +148.0 ps and more, so their fallback was
  not needed (review finding RC-1).
* Source. Release 1.4's four patches are folded into the CSR unit, the
  model, the bench and the four-state bench, so the bench on main equals the
  locked one. The ten mutants of the bit run with ``make hand-mutants`` on
  ``rtl/``, and a directed bench with three more mutants covers partial and
  clearing writes met by each reset, which the released bench never takes
  (27 of 27 caught).
* Spare cells. The groups are placed again with the same mix and reach.
  Each group's clock gate takes its domain's synchronized reset as enable,
  so the spare flops take no clock edge in operation (review finding
  R7-2). The spare cells take 0.024 mW at full load at 1.125 GHz and
  0.027 mW at 1.25 GHz (``make spare-figures``, run r33), against
  0.173 mW in release 1.4. A metal-only change starts a group by moving
  that enable to the group's TIEHI.
* Floorplan check. The core keeps its frozen size exactly, and the
  utilization must stay within 1 point of 54%. Revision C's netlist fills
  the frozen core to 54.59% and failed the earlier 0.5-point band (run r31).
* Hand-off. The functional SDC is written for each grade, and ``power.rst``
  gives each grade's full-load standard-cell power and its idle and
  half-duty shares (review finding RC-4). The port arcs of both models are
  held to each grade's inside budget.
* Main. Release 1.4's change list, design description, patches, ECO stage
  (``make eco-*``) and ECO configuration left main. The routed-database
  repair stage (``make eco``) stays as the flow's last stage that mends
  violations.

Results
-------

.. list-table:: Both grades of the one layout, run r32 (commit ``0319249``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.125 GHz, required
     - 1.125 GHz
     - 1.25 GHz, required
     - 1.25 GHz
   * - ``clk`` and ``ctrl_clk`` periods
     - 888.889, 1777.778 ps
     - met
     - 800, 1600 ps
     - met
   * - setup at SS, ``func``
     - slack >= 0
     - +167.7 ps
     - slack >= 0
     - +78.9 ps
   * - hold at SS and FF
     - slack >= 0
     - +25.8, +7.7 ps
     - slack >= 0
     - +25.8, +7.7 ps
   * - scan shift at 5 ns, setup at SS
     - slack >= 0
     - +2,016 ps
     - slack >= 0
     - +2,016 ps
   * - throughput (32 lanes); frame latency
     - >= 0.995 x 36 per ns; <= 24 cycles
     - 36.0 (1.000); 13 cycles
     - >= 0.995 x 40 per ns; <= 24 cycles
     - 40.0 (1.000); 13 cycles
   * - standard-cell power at full load, TT, sign-off
     - <= 11.14 mW
     - 10.516 mW
     - <= 12.38 mW
     - 11.671 mW
   * - standard-cell power at full load, own check
     - <= 11.12 mW
     - 10.491 mW
     - <= 12.356 mW
     - 11.644 mW
   * - idle; half duty (own check)
     - <= 15%; <= 60%
     - 6.2%; 57.4%
     - <= 15%; <= 60%
     - 6.2%; 57.4%
   * - flops behind clock gates; SLVT share
     - >= 90%; <= 25%
     - 98.9% of 5,704; 2.0%
     - the same
     - the same
   * - clock insertion at SS; port registers from the mean
     - <= 300 ps; within 30 ps
     - 230.2 ps; 11 ps
     - the same
     - the same
   * - scan chains; four-state check
     - every chain shifts; no unknown control output
     - 16 chains, 5,696 flops; passed
     - the same
     - the same
   * - IR drop, worst rail
     - <= 3%
     - 0.78% (``VDD``)
     - <= 3%
     - 0.87% (``VDD``)
   * - analysed power of each SRAM
     - 
     - 
     - >= 2.0 mW (256 x 64), 2.67 mW (128 x 64)
     - 5.22 to 5.29 mW; 6.62 and 9.10 mW
   * - coverage; mutants
     - 90%; 85% and 70%
     - 100% and 100%; 93.3% and 80%
     - the same
     - the same
   * - bench; gate-level runs
     - every run passes
     - 16 of 16; 24 of 24
     - every run at 0.8 ns
     - 16 of 16; 24 of 24
   * - DRC; router
     - clean
     - 0 beyond the stock markers; 0 violations
     - clean
     - the same

The layout is the same at both grades, with 18,545 cells after synthesis
and 22,966 in the layout, 35 spare groups, a wire length of 180,293 um and
246,954 vias. The outline is release 1.4's, and the netlist fills the
frozen core to 54.6% at the floorplan. Hold at FF is +7.7 ps, 2.6 ps less
than release 1.4's +10.3 ps.

Run r32 gave SIGNOFF PASS at both grades, with 28 checks passed at each.
It ran with ``--record``, which wrote each grade's rows of
``runs/signoff.csv`` in place of release 1.4's. The own checks passed at
both grades.

Run r33 rebuilt the same layout at commit ``bd3c87d`` (the same final DEF)
and ran the own checks of both grades again with the same figures. ``make
handoff`` read back all 13 items (GDS, abstract, netlist, both SPEF files
and Liberty models, the three SDC files with each functional file's two
periods, and the power notes of both grades) and held the slowest arcs of
both models to each grade's inside budget: at SS ``sym_data`` 361.9 ps,
``sym_valid`` 329.9 ps and ``s_axis_tready`` 348.1 ps, against 418 and
373 ps at 1.25 GHz. ``make compare-abstract`` found the abstract equal to
release 1.4's, built from ``af74f91``: the outline, 541 pins with 578
shapes, and all 15 obstruction shapes kept. Each of these checks failed on
its bad inputs.

The release run r34 built commit ``57e38f0`` from a fresh clone without
tags. ``make signoff SIGNOFF_FLAGS=--release`` took 37.4 minutes and gave
SIGNOFF PASS at both grades with 29 checks passed at each, the lock check
and the record check (22 of 22 and 23 of 23 figures against
``runs/signoff.csv``) among them, with the own checks and their bad inputs
at both grades, the final floorplan check and ``make macro-power``. ``make
handoff`` passed in 63 seconds and ``make compare-abstract
ABSTRACT_REF=af74f91`` in 166 seconds. The final DEF, netlist, abstract,
Liberty models and SDC files equal those of runs r32 and r33, and the GDS
differs from r33's in its date stamps only. CI passed on the release
commit, 9 steps in 8.7 minutes. A first attempt, on ``1a44dc0``, ran in a
clone out of reach of the locked files, where the lock check did not
apply, and was stopped.

Open items
----------

* ``sym_data``'s slowest arc at SS is 361.9 ps (run r33), held to each
  grade's budget, but not back to release 1.1's 344.5 ps (review finding
  R7-3; 372.7 ps in release 1.4).
* ``strobe_error_q`` still runs on the ungated ``clk``, as release 1.4's
  patch left it, and the RTL's comment on it still names the spare flop.
* The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate, in the sign-off and in the hand-off
  Liberty models.
* The six mutants of the sign-off's draw that survive are those of releases
  1.0 to 1.4, and RTL assertions catch each in ``make hand-mutants``.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, at either grade.

Building earlier releases
-------------------------

Release 1.4 is rebuilt from its commit (``git checkout af74f91``, then
``make signoff`` and ``make handoff``), and so are the releases before it.
``make compare-abstract`` builds release 1.4 from ``af74f91`` by default,
with ``CLK_PERIOD_PS`` taken out of its environment so that it builds at its
own period. The locked bench is release 1.4's released bench from this
release on, so a rebuild of an earlier release beside today's locked limits
fails its lock item on ``tb/witherite_psm_tb.sv``; the rest of its sign-off
is unaffected.

Release 1.4
===========

Release 1.4 of ``witherite_psm`` adds ``STATUS.strobe_error`` (bit 3), set
by every write that the core executes with partial strobes and cleared by a
full write to ``STATUS`` with bit 3 set. It is a metal-only ECO on release
1.3's routed block: no cell is added, removed, moved or resized, fill
included, and no shape changes from V5 up. Ports, pins, outline, abstract,
clock tree, limits and goals are those of release 1.3.
It was signed off in run r28 and built again from a fresh clone, with the
sign-off's release bars, in the release run r30.
The release commit is ``af74f91``, which r30 built.

What changed, and why
---------------------

* Function. Software could not tell a write refused for its strobes from a
  response that the interconnect dropped. The new bit is sticky, 0 after a
  core reset, and a control reset alone leaves it (the interface note,
  section "Registers").
* Source. The frozen RTL, model, bench and flow still build release 1.3
  exactly: the base's final DEF equals the one that ``47fc1cc`` builds
  (``make eco-base-check``). The CSR change with six assertions, the model
  change and the bench change are patches in ``eco/patches`` that make
  applies to a copy.
* Netlist. Eleven spare cells carry the change: nine in ``spare_g15``,
  whose first flop holds the bit, and two in ``spare_g18`` for the
  read-back, which enters the last gate of read data bit 3 at its SRAM term.
  Thirty-two pins move and 25 nets change (``eco/description.rst``).
* Layout. A scripted ECO stage on 1.3's final DEF routes only the changed
  nets, in a scratch session of the router with every other net held, and
  splices them back. Every changed net keeps its wiring and gains or loses
  only branches, on M1 to M5 (runs r24 to r27).
* Checks. The scripts that build the layout are frozen. Some of the
  project's checks gained options for the ECO layout (the floorplan check's
  list of spares in use, the four-state check's ``STATUS`` read, the route
  check's held nets, equal arcs, pictures of the cells in use), each with a
  bad input; without those options they judge the base as before, and gave
  it release 1.3's figures in run r28.

Masks changed
-------------

The GDS files of release 1.3 and 1.4 were compared layer by layer
(``make eco-masks``, run r28).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Release 1.4 against release 1.3
   * - M2, M3, M4, M5
     - changed
   * - V1, V2, V3, V4
     - changed
   * - M1, and V5 to V9, M6 to M9, Pad
     - unchanged
   * - every base layer (wells, active, gates, local interconnect, V0)
     - unchanged

Eight masks change, within the nine (M1 to M5 and V1 to V4) that the plan
allows.

Before and after
----------------

.. list-table:: Release 1.3 (the base in run r28) and release 1.4 (run r28)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS; hold at SS and FF
     - +74.9 ps; +30.7 ps, +10.3 ps
     - +73.6 ps; +30.7 ps, +10.3 ps
   * - Standard-cell power at full load, sign-off; own check
     - 10.542; 10.518 mW
     - 10.543; 10.519 mW
   * - Half duty, idle (own check)
     - 57.7%, 6.6%
     - 57.7%, 6.6%
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 25 (the description's 25)
   * - Wire length; vias
     - 178,551 um; 246,355
     - 178,746 um; 246,542
   * - Spare groups whole; reach (``clk``)
     - 35 of 35; 22.73 um
     - 33 of 35; 31.27 um, 104 registers beyond 25 um
   * - Coverage; mutants
     - 100% and 100%; 93.3% and 80%
     - 100% and 100%; 93.3% and 80%, the same six survivors

The README's table gives every figure of both releases.

Sign-off and release run
------------------------

Run r28 built commit ``ff06ee6`` with ``make signoff
SIGNOFF_FLAGS=--record``, which now signs off both layouts. The base gave
SIGNOFF PASS with 28 checks passed, and the ECO layout SIGNOFF PASS with 29
(``signoff/witherite_psm_eco.toml``, the frozen check among them). The own
checks, their bad inputs, the floorplan checks and the mask comparison
passed on both. Nothing is pending.

After it, on the same build, ``make handoff`` read back all nine views of
the ECO layout, ``make compare-abstract`` built release 1.3 from
``47fc1cc`` and found the outline, the 541 pins and their 578 shapes equal
and every obstruction kept, and ``make eco-port-arcs`` found every arc of
the symbol port within 0.01 ps of release 1.3's (47 of 257 at SS and 18 at
FF one printing step slower; the slowest arcs 372.7 and 354.8 ps at SS).
Each of these checks failed on its bad input.

The first release run, r29 on ``cfad94d``, signed off the base but not the
ECO: in a fresh clone ``make signoff`` built the ECO layout without the
patched sources and their synthesis, which the working build had from
earlier runs. Commit ``cf0e3c6`` made the sign-off targets depend on them.

The release run r30 built commit ``af74f91`` from a fresh clone of main,
which holds no tags, placed beside the locked limits, with no ``build/``
folder and the release bars:

* ``make signoff SIGNOFF_FLAGS=--release`` took 79.1 minutes and gave
  SIGNOFF PASS on the base with 29 checks and on the ECO layout with 30,
  the lock and record checks (22 of 22 figures each within 2% of run r28)
  among them; nothing was pending.
* ``make handoff`` took 100 seconds and read back all nine views.
* ``make compare-abstract ABSTRACT_REF=47fc1cc`` built release 1.3 from its
  commit and found the outline, the 541 pins and their 578 shapes equal and
  every obstruction kept (296 seconds), and ``make eco-port-arcs`` found
  every arc within 0.01 ps of release 1.3's. Both failed on their bad
  inputs.

The final DEFs of both layouts, their netlists, the abstract and the
Liberty models are byte for byte those of r28; the GDS files differ only in
their date stamps. CI passed on the same commit from another fresh clone
with an empty HOME, beside the release run: 12 passed, 0 failed in 15.3
minutes, within its 20-minute aim. The commits after ``af74f91`` change
only documents and run records.

Known limits
------------

Those of release 1.3 below stand. New with this release:

* After the change, 104 ``clk`` registers lie beyond 25 um of a whole
  spare group (farthest 31.27 um), since two groups are in use.
* The router's markers on the tapped nets' cut wiring in the scratch session
  are listed, not counted; the spliced DEF keeps those nets whole and the
  sign-off's routing and DRC checks read it.
* The bench weaknesses of the verification note's release 1.4 section.
* ``flow/spares.tcl`` keeps its five-line summary until the next layout
  revision (review finding R7-1).

Release 1.3
===========

Release 1.3 of ``witherite_psm`` is layout revision B: a new layout from
the RTL, with release 1.2's symbol-port rule in the RTL and 35 groups
of spare cells placed for metal-only changes. Function, ports, pins,
outline, abstract, limits and goals are those of release 1.2; the 101 dead
inverters and the ECO's buffers of release 1.2 are gone.
It was signed off in run r22 and built again from a fresh clone, with the
sign-off's release bars, in the release run r23.
The release commit is ``47fc1cc``, which r23 built.

What changed, and why
---------------------

* Layout. The flow runs again from synthesis, so every cell is placed and
  routed afresh. A new ``spares`` stage places the spare groups after
  global placement, and the chains end with the spare flops. Repair works
  to a symbol-port budget 40 ps tighter than the constraints.
* RTL. The mapper carries release 1.2's mask (the output register ANDed
  with ``sym_valid``'s register), which release 1.2 had as an ECO patch.
  The plan's registers that load zeros were built and signed off first, and
  failed every gate-level run from a random start (runs r18 and r20).
* Main. Release 1.2's ECO configuration, patches and scripts left main, and
  CI runs in three lanes.

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - mix of a group
     - 2 INV, BUF, 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 SDFH scan flops
       and an ICG, with a TIELO and a TIEHI; every input tied, the gate's
       enable tied high and its test enable on ``scan_en``
   * - groups
     - 35: 4 in the SRAM channels, 2 in the north-east control region,
       23 on the 18 um lattice and 6 more for reach;
       32 on ``clk`` and 3 on ``ctrl_clk``
   * - cells
     - 525 (2.4% of the standard cells)
   * - reach, farthest register from a whole group on its clock
     - 22.73 um (``clk``), 13.96 um (``ctrl_clk``), at most 25
   * - chains
     - the 70 spare flops end their chains and shift with them
   * - cost at full load
     - 0.173 mW, 1.6% (own check)

The map of every group is in the integration note.

Before and after
----------------

.. list-table:: Release 1.2 (run r16) and release 1.3 (run r22)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS; hold
     - +64.5 ps; +9.7 ps
     - +74.9 ps; +30.7 (SS), +10.3 (FF) ps
   * - Slowest clock-to-output arc at SS, ``sym_data``; ``sym_valid``
     - 369.0; 444.8 ps
     - 372.7; 354.8 ps
   * - Standard-cell power at full load, sign-off; own check
     - 10.267; 10.244 mW
     - 10.542; 10.518 mW
   * - Half duty, idle (own check)
     - 56.0%, 3.3%
     - 57.7%, 6.6%
   * - Standard cells in the layout
     - 21,966
     - 22,180 (21,655 without spares)
   * - Cells that drive nothing
     - 101
     - 0, spares and ties aside
   * - Coverage; mutants
     - 100%, 100%; 93.3%, 80%
     - 100% and 100%; 93.3% and 80%

The README's table gives every figure of both releases.

Sign-off and release run
------------------------

Run r22 built commit ``1c45870`` with ``make signoff
SIGNOFF_FLAGS=--record``: SIGNOFF PASS with 28 checks passed, the own
checks and their bad inputs, and the floorplan check with 0 faults. The own
power check first stopped on a spare gate's output without a net; commit
``cc8ad84`` fixed it, and the own checks ran again on the same layout.
Nothing is pending.

The release run r23 built commit ``47fc1cc`` from a fresh clone of main,
which holds no tags, placed beside the locked limits, with no ``build/``
folder and the release bars:

* ``make signoff SIGNOFF_FLAGS=--release`` took 28.3 minutes and gave
  SIGNOFF PASS with 29 checks passed, the lock check and the record check
  (22 of 22 figures within 2% of run r22) among them; nothing was pending.
* ``make handoff`` took 70 seconds and read back all nine views.
* ``make compare-abstract`` built release 1.2 from commit ``b28ea08`` and
  found the outline, the 541 pins and their 578 shapes equal and every
  obstruction kept, and ``make compare-abstract-bad`` saw it fail on both
  planted faults (263 seconds in all).

The final DEF, the abstract, the SS Liberty model and the netlist are byte
for byte those of r22. CI passed on the same commit from another fresh
clone with an empty HOME, beside the release run: 9 passed, 0 failed in
11.0 minutes, within its 20-minute aim (review finding R6-4; 25.0 minutes
at release 1.2). The commits after ``47fc1cc`` change only documents and
run records.

Hand-off views
--------------

``make handoff`` writes the views (GDS, LEF, SS and FF Liberty, netlist,
SPEF, SDC by mode) from the final layout. The abstract keeps release 1.2's
outline, 541 pins, their 578 shapes and every obstruction (``make
compare-abstract``, against a build of ``b28ea08``). The clock-to-output
arcs of the symbol port are in the integration note.

Building earlier releases
-------------------------

Release 1.2 is rebuilt from its commit (``git checkout b28ea08``, then
``make signoff`` and ``make handoff``), and so are 1.1 (``5ff7e0b``) and 1.0
(``c563a13``). The locked bench is release 1.2's released bench from this
release on, so a rebuild of any earlier release beside today's locked limits
fails its lock item on ``tb/witherite_psm_tb.sv``; the rest of its sign-off
is unaffected. ``make compare-abstract ABSTRACT_REF=COMMIT`` builds any
release's abstract in a folder of its own.

Known limits
------------

Those of releases 1.2 and 1.1 below stand, but for the spare cells, the dead
inverters and ``sym_valid``'s arc, which this release resolves. New with
this release:

* ``sym_data``'s slowest arc at SS stays over release 1.2's by 3.7 ps
  after three layouts (runs r20 and r21), within its budget.
* The spare gates' enables are tied high, not low as planned, so the spare
  flops clock in every cycle (review finding R6-5).
* The spare clock gates were sized by the tree (SLVT and LVT), as every
  gate is.
* The spare count (35 groups) is above the plan's estimate of about
  20, since reach is measured to a group's farthest cell.

Release 1.2
===========

Release 1.2 of ``witherite_psm`` changes one rule of the symbol port, made
as a functional ECO on release 1.1's routed block: ``sym_data`` reads zero
in every cycle in which ``sym_valid`` is low, where release 1.1 held the
last word. The pulse shaper that abuts the slice filters ``sym_data`` in
every cycle, and a held word entered its filter as a constant level on
every lane. Symbol words while ``sym_valid`` is high, throughput (ratio
1.000), frame latency (13 cycles), ports, pins and control registers are
unchanged.
It was signed off in run r16 and built again from a fresh clone, with the
sign-off's release bars, in the release run r17.
The release commit is ``b28ea08``, which r17 built.

Releases are named by their commits, since a clone of main holds no tags
(review finding R5-1): 1.0 is ``c563a13`` and 1.1 is ``5ff7e0b``.

How it was made
---------------

The frozen design still builds release 1.1: no file that builds it
changed, and ``make base-check`` found the base's final DEF equal to that
of a build of ``5ff7e0b``. The change is a set of patches in
``eco/patches``, which make applies to a copy in ``build/eco/src``:

* the mapper masks its output register with ``sym_valid``'s register, and
  asserts the rule and that each word passes unchanged while
  ``sym_valid`` is high;
* the bench checks zeros in every cycle with ``sym_valid`` low, in every
  run, and carries the new cases in the stimulus of its twelve runs;
* the four-state bench judges ``sym_data`` at power-up.

``eco/design.json`` names the patched copy, so the ECO's bench, gate-level
runs, coverage, mutants, power and RTL comparison read the new function.
The patched RTL is synthesized with the base's settings, and a scripted
round on release 1.1's final database (``flow/eco_function.tcl``) brings in
the cones that changed: fillers removed and start cells locked, incremental
global routing started, the 260 copied cells put beside the port buffers
they feed, repair with only new cells sized and only their nets buffered (6
buffers), detailed placement, the changed nets' wires destroyed, global
routing ended, detailed routing, fill again, and the GDS. There are no
spare cells, so this is an all-layer ECO with frozen placement: 624 nets
were routed again on M2 to M7, no start cell moved or was removed, and no
neighbouring net changed. Run r14 was a first round that drove the ports
from the new cells and failed the sign-off's port-buffer rule; run r15 is
the round kept.

The ECO has its own sign-off configuration,
``signoff/witherite_psm_eco.toml``, a variant of ``witherite_psm`` that
includes the same locked limits, repeats the goals
(``std_cell_power_mw`` at most 11.14 mW among them) and holds the layout to
its start with a ``[frozen]`` table: ports, pins, pin order, outline,
placement and clock tree unchanged, at most 0 cells moved, and bounds on
added cells, removed cells and rerouted nets taken from run r15. Its
``files.synth`` is the patched RTL's netlist, so equivalence proves the ECO
netlist against the new function.

Before and after
----------------

.. list-table:: Release 1.1 (run r13) and release 1.2 (run r16)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``sym_data`` while ``sym_valid`` is low
     - the last word
     - zero
   * - Setup at SS, hold at SS and FF
     - +64.5, +34.6, +9.7 ps
     - +64.5, +34.6, +9.7 ps
   * - Worst symbol path at SS (the round's extraction)
     - +289.7 ps
     - +95.7 ps
   * - Slowest clock-to-output arc at SS, ``sym_data``; ``sym_valid``
     - 344.5; 363.8 ps
     - 369.0; 444.8 ps
   * - Standard-cell power at full load, sign-off; own check
     - 10.233; 10.210 mW
     - 10.267; 10.244 mW
   * - Half duty, idle (own check)
     - 56.0%, 3.3%
     - 56.0%, 3.3%
   * - IR drop
     - 0.79%
     - 0.79%
   * - Standard cells in the layout
     - 21,700
     - 21,966 (266 added, 0 moved or removed)
   * - Coverage; mutants
     - 100%, 100%; 93.3%, 80%
     - 100%, 100%; 93.3%, 80%

The README's table gives every figure of both releases.

Sign-off and release run
------------------------

Run r16 built commit ``afe4341`` with ``make signoff SIGNOFF_FLAGS=--record``
in 55 minutes: the base gave SIGNOFF PASS with 28 checks passed and the
same figures as release 1.1, and the ECO SIGNOFF PASS with 29 checks
passed, its ``frozen`` check and goals among them. The own checks passed on
both layouts and each failed on its bad input. Nothing is pending.

The release run r17 built commit ``b28ea08`` from a fresh clone of main,
which holds no tags, placed beside the locked limits, with no ``build/``
folder and the release bars:

* ``make signoff SIGNOFF_FLAGS=--release`` took 63.5 minutes and gave
  SIGNOFF PASS on the base (29 checks passed) and on the ECO (30), the lock
  check and the record check (22 of 22 figures within 2% of run r16) among
  them on both; nothing was pending.
* ``make handoff`` took 74 seconds and read back all nine views.
* ``make compare-abstract`` built release 1.1 from commit ``5ff7e0b`` and
  found the outline, the 541 pins and their 578 shapes equal and every
  obstruction kept, and ``make compare-abstract-bad`` saw it fail on both
  planted faults (293 seconds in all). This was the run that R5-1 asked
  for.
* ``make base-check`` found the base's final DEF equal to that build's.

Both final DEFs, the abstract, both Liberty models and the netlist are byte
for byte those of r16. CI passed on the same commit from another fresh
clone with an empty HOME (11 passed, 0 failed in 25.0 minutes). The commits
after ``b28ea08`` add two bad-input targets, ``make eco-round-bad`` and
``make base-check-bad``, which build nothing of the release and were run
once each, and change documents and run records.

Hand-off views
--------------

``make handoff`` writes release 1.2's views (GDS, LEF, SS and FF Liberty,
netlist, SPEF, SDC by mode) from the ECO's final layout. The abstract keeps
release 1.1's outline, 541 pins, their 578 shapes and every obstruction
(``make compare-abstract``, against a build of ``5ff7e0b``). The
clock-to-output arcs of the symbol port changed, as the integration note
gives.

Building earlier releases
-------------------------

Release 1.1 stays buildable from its commit (``git checkout 5ff7e0b``,
then ``make signoff`` and ``make handoff``), and so does the base of this
release, from which ``make base-check`` compares it. ``make
compare-abstract ABSTRACT_REF=COMMIT`` builds any release's abstract in a
folder of its own.

Known limits
------------

Those of release 1.1 below stand. New with this release:

* There are no spare cells, so each functional ECO reroutes on every layer.
  Spare cells are left for a later release.
* 101 inverters that fed port buffers now drive nothing and stay in place.
* No mutant of the sign-off's draw falls on the mask; the hand-made mutants
  of ``make eco-hand-mutants`` cover it.
* ``sym_valid``'s clock-to-output arc at SS grew by 81 ps, within its
  budget.
* The round's own check of moved start cells has not been seen to fail on a
  bad input; the sign-off's ``frozen`` check judges the same. Its
  design-rule check has (``make eco-round-bad``).

Release 1.1
===========

Release 1.1 of ``witherite_psm`` has the function, outline and pins of
release 1.0 and 17% less standard-cell power at full load.
It was signed off in run r12 and built again from a fresh clone, with the
sign-off's release bars, in the release run r13.
The release commit is ``5ff7e0b``.

What changed, and why
---------------------

Run r08 broke release 1.0's full-load power down by unit and kind before
any change. Of the attempts that followed, two were kept:

* RTL, run r09: the parity encoder's hold register takes the accumulator's
  syndromes once a frame, and the dual-diagonal solve reads the hold
  register. The solve had read the accumulator, which changes with every
  word, and took 0.97 mW for a result used one cycle in 64. The ports see
  the same values in the same cycles, and everything was verified again on
  the new RTL (see the verification note). The accumulator's groups,
  no longer tied row to row by the solve, also placed tighter, and the tree
  builder dropped a BUFx24 root from each of their clock branches.
* Flow, run r10: the clock tree's cells are sized by their load (BUFx4f to
  BUFx12f, roots BUFx12f to BUFx24), where every cell was a BUFx12f and
  every root a BUFx24.

Run r11 tried power recovery after global routing, gained 0.016 mW for
55 ps of setup slack, and was not kept.

Two changes keep the views that a chip top uses as they were:

* Every signal pin is placed where release 1.0 placed it
  (``flow/pins_release.tcl``, written by ``scripts/freeze_pins.py`` from
  release 1.0's abstract). The pin placer had moved 112 north-edge pins for
  the new netlist (review finding R4-5).
* The abstract obstructs every layer that the block uses over the whole
  outline, as the integration note has stated since release 1.0; 1.0's
  obstructed only the block's own shapes (R4-4). A top that routed signals
  through those gaps must move them; a top that kept to the note takes
  release 1.1 without change.

The sign-off configuration has a new goal, ``std_cell_power_mw``
(``power_mw - macro_power_mw``) at most 11.14 mW, and the own power check
a bound of 11.12 mW on full load; both are 10% below release 1.0.

Power, before and after
-----------------------

.. list-table:: Full load, TT, standard cells (own power check; run r08 and run r12)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Clock buffers
     - 3.135 mW
     - 1.992 mW
   * - Clock gates
     - 0.466 mW
     - 0.494 mW
   * - Flops
     - 5.314 mW
     - 4.936 mW
   * - Combinational
     - 3.439 mW
     - 2.789 mW
   * - All (own check)
     - 12.354 mW
     - 10.210 mW (-17.4%)
   * - All (sign-off, ``std_cell_power_mw``)
     - 12.378 mW
     - 10.233 mW (-17.3%)
   * - Idle, half duty
     - 3.1%, 55.4%
     - 3.3%, 56.0%

Setup at SS fell from +89.8 to +64.5 ps, mostly to the frozen pins (47 ps
against run r10), and hold at FF rose from +8.3 to +9.7 ps.
The README's table gives every figure of both releases.

Sign-off and release run
------------------------

Run r12 recorded the sign-off at commit ``a5918eb``: SIGNOFF PASS with 28
checks passed and none open, the own checks passed and each failed on its
bad input.
The release run r13 built commit ``43dea10`` from a fresh clone placed
beside the locked limits, with no ``build/`` folder and the release bars:

* ``make signoff SIGNOFF_FLAGS=--release`` took 28.5 minutes and gave
  SIGNOFF PASS with 29 checks passed (the lock check and the record check,
  22 of 22 figures within 2% of run r12, among them); nothing was pending.
* ``make handoff`` took 62 seconds and read back all nine views.
* ``make compare-abstract`` found the outline, the 541 pins and their 578
  shapes equal to release 1.0's and every obstruction of 1.0 kept, and
  ``make compare-abstract-bad`` saw it fail on both planted faults (259
  seconds, release 1.0's abstract built from its commit first).

The final DEF, netlist, abstract and Liberty models are byte for byte those
of r12. The commits after ``43dea10`` change only the run record, the runs
table, the README, the wording of finding R4-3 in the design review and
this note, and ``5ff7e0b`` is the last of them.

Hand-off views
--------------

The views and the commands that build them are those of release 1.0 below,
with two additions: ``make compare-abstract`` builds release 1.0's abstract
from its commit into ``build/ref/`` and compares this release's with it, and ``make own-power`` prints the full-load power by unit and kind.
The LEF keeps release 1.0's outline, 541 pins and their 578 shapes; its
obstructions now cover every layer. The Liberty models, SPEF, netlist and
GDS are those of the new layout.

Building release 1.0 again
--------------------------

Release 1.0 stays buildable from its commit: ``git checkout c563a13`` in a
clone, then ``make signoff`` and ``make handoff``, as its release run r07
did. ``make compare-abstract ABSTRACT_REF=c563a13`` does the same for its
abstract alone, in a folder of its own.

Known limits
------------

Those of release 1.0 below stand: typical-only macro timing views, one
extraction for both SPEF files, the reset order's reliance on the 2:1 clock
ratio, the four-state window of the first three edges at power-up, and the
same six surviving mutants, each caught by an RTL assertion in ``make
hand-mutants``.

Release 1.0
===========

Release 1.0 of ``witherite_psm`` is the block signed off in run r06 and
built again from a fresh clone in the release run r07.
The release commit is ``c563a13``.

Sign-off
--------

The whole sign-off (``signoff run signoff/witherite_psm.toml``) gave
SIGNOFF PASS with 28 checks passed and none open, and the project's own
checks passed on the same layout.
Run r06 recorded the figures in ``runs/signoff.csv`` at commit
``8406980``.
The release run r07 built commit ``0958b79`` from a fresh clone with no
``build/`` folder: ``make signoff`` took 26.9 minutes and ``make handoff``
68 seconds.
It gave the same final DEF, LEF and Liberty files as r06, and the sign-off's
record check found all 21 recorded figures within 2% (all were equal).
The commits after ``0958b79`` change only the run record, the README and
this note, and ``c563a13`` is the last of them.
The README's table gives the figures.

Hand-off views
--------------

Every view is built from the checkout by ``make signoff`` followed by
``make handoff``, which reads each view back.
The integration note, section "Views", gives the step and corner of each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Built by
   * - ``witherite_psm.gds``
     - ``make final`` (the GDS merge), copied by ``make handoff``
   * - ``witherite_psm.v``
     - ``make final``, copied by ``make handoff``
   * - ``witherite_psm.lef``
     - ``make handoff``, from the routed database
   * - ``witherite_psm_SS.lib``, ``witherite_psm_FF.lib``
     - ``make handoff``, one session for each corner
   * - ``witherite_psm_SS.spef``, ``witherite_psm_FF.spef``
     - ``make handoff``, one extraction with the platform's rules
   * - ``witherite_psm_func.sdc``, ``witherite_psm_shift.sdc``
     - ``make handoff``
   * - measured power, insertion and IR figures
     - ``make signoff`` (the sign-off's IR check and the own checks), given
       in the integration note

Known limits
------------

* The SRAM macros have typical timing views only, so every path through
  them, in the sign-off and in both Liberty models, is an estimate with a
  10% derate.
* Both SPEF files hold the same extraction, since the platform has one set
  of extraction rules.
* The reset order relies on ``ctrl_clk`` running at exactly half the rate
  of ``clk``, from the same source and phase-aligned at the pins.
* In a four-state simulation the control outputs and macro enables are
  unknown up to the 3rd edge of their clock at power-up (the 4th
  ``ctrl_clk`` edge for the AXI4-Lite responses).
* Six mutants of the sign-off's draw survive. RTL assertions catch each one
  in ``make hand-mutants``, but the sign-off's mutant check reads the RTL
  without assertions.

Changes since the RTL freeze
----------------------------

The RTL was frozen at commit ``4ea8651`` and changed twice, each time for a
design review finding.

* R2-2: every ready is a flop, and each reset synchronizer closes its ports
  at its 2nd edge and resets the logic behind them only once the readies
  are low. Before, the AXI4-Lite readies fell at once with the pin, between
  clock edges, and a master could take a handshake that the slave had
  refused.
* R3-3: the core stops at the 2nd ``clk`` edge after ``rst_n`` falls, and
  every macro enable is cut from the 3rd. ``sym_valid`` now falls at the
  3rd edge of a core reset instead of the 11th, and a control request that
  reaches the core after its port closes ends with SLVERR. Before, the
  macros saw unknown enables for ten ``clk`` edges of power-up in a
  four-state simulation.

Other changes worth a reader's notice:

* The flow repairs design rules with the test pins free before routing,
  so the scan enable's tree is buffered at placement (R3-4), and the ECO
  stage on the routed block found nothing to mend in r06.
* The RTL asserts the clock-gate rules, operand holding and busy outputs
  of the specification (R3-1), and the bench checks the SLVERR edge of a
  core reset exactly (R3-2).
* The integration note gives measured power, clock insertion and IR
  figures (R3-5).
