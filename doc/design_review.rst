Design review
=============

The plan was reviewed once before design work, against the requirements
alone, by working concrete cases through it and recomputing its budgets.
Every finding below is fixed in the specification.
The last column names the bench run (``+test=NAME``) or the script or
sign-off check that fails on the finding's failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At b = 14 all 64 ordered field pairs are needed, so eight prefixes
       select one field twice. Their 2,048 chunks give only 256 outputs, and
       at least 1,792 chunks collide whatever the tables hold. Collisions
       across SRAM words were not ruled out either.
     - high
     - A level-1 entry is {``sel_a``, ``rev_a``, ``sel_b``, ``rev_b``} with two
       different fields (112 choices). The tables must be injective across
       words. The table generator proves it by enumerating all 2^b chunks.
     - The generator's enumeration at all four rates
       (``tests/test_model.py``); bench run ``rates`` with those tables.
   * - DR-2
     - With the source always valid, the skid register and the buffer hold
       up to 384 bits of the frame ahead of its last word. At 16 lanes and
       k = 88 the latency becomes 25 cycles, over the 24-cycle limit.
     - high
     - The gearbox takes a word only while the bits left after this cycle's
       allotment are fewer than one allotment.
     - Bench run ``workload`` (source always valid, k = 88) prints
       ``frame_latency_cycles`` for the locked goal; every stall-free run
       checks each frame's latency.
   * - DR-3
     - ``tvalid`` and ``tready`` are high when ``rst_n`` falls. A ready flop
       with a synchronous reset still completes a handshake at the next
       edge, and the word is lost. The AXI readies see a core reset up to
       one ``ctrl_clk`` cycle late.
     - high
     - The logic behind a port enters reset only after its readies are low,
       so a word taken after the pin falls is still held, and the reset
       flushes it with its frame. The AXI readies take both resets, the core
       one resynchronized on ``ctrl_clk``. The first fix gated the readies
       with a synchronizer output that fell at once, which R2-2 below
       replaced.
     - Bench runs ``core_reset`` and ``ctrl_reset``: resets at random phases
       during handshakes, with checks that the readies are low after the 3rd
       edge and that no word taken after ``rst_n`` falls leaves in a frame.
   * - DR-4
     - An access to an SRAM word is pending when the core reset clears the
       request. The slave waits forever, or answers OKAY for a write that
       never happened. After a control reset alone the first access can
       take a stale response.
     - high
     - An access outstanding at a core reset ends with SLVERR, and such a
       write may or may not have taken effect. Requests carry a tag that the
       response echoes, and the core drops a pending response while the
       control domain is in reset.
     - Bench runs ``core_reset`` and ``ctrl_reset``: an access outstanding
       across each reset alone, then an access in the first cycle after it,
       checked for data and response.
   * - DR-5
     - At k = 88 the payload stops mid-frame with 40 bits in the gearbox.
       Every gate is closed, so a core reset passes without a clock edge at
       the gearbox, the fill stays at 40 and every later frame is offset.
     - high
     - Every clock gate whose group holds reset flops is forced open while
       its domain's reset is asserted.
     - Bench run ``core_reset`` (reset with the payload stopped mid-frame,
       then bit-exact frames); the gate-level runs of sign-off from random
       starts.
   * - DR-6
     - At k = 88 the source stops after 100 words, 10 words into frame 3.
       Software clears enable to change the rate, the frame never ends, idle
       stays 0 and every table access ends in SLVERR.
     - medium
     - Clearing enable stops acceptance at once. Complete frames drain and a
       partial frame is discarded. The next enable starts a new frame.
     - Bench run ``enable``: enable cleared with the payload stopped at a
       spread of word positions, then a rate change and bit-exact frames.
   * - DR-7
     - In one block row, shifts 17 and 19 put word bits on positions 239 to
       242 and 237 to 240, so two accumulator bits take two input bits in
       one cycle and need two XOR levels.
     - medium
     - The systematic shifts of each row are at least 4 apart modulo 256.
     - The generator's check of the base matrix (``tests/test_model.py``,
       which also sees it fail on a bad matrix); the accumulator's paths in
       the placed timing report.
   * - DR-8
     - At idle the ingress registers clock every cycle beside some 300
       closed gates and six macro clock pins. A Liberty estimate puts idle
       at 14 to 17% of full load against the 15% limit.
     - medium
     - The interface gates take their enable from the port's valid and the
       registered ready. Each unit has a coarse gate above its fine gates,
       and the macro clocks are gated by their chip enables.
     - The power-ratio script on the bench runs ``idle``, ``half`` and
       ``workload``; the clock-gated share script.
   * - DR-9
     - ``clk`` and ``ctrl_clk`` enter on separate pins and share no clock
       path, so nothing bounds their skew. A root pad matched at the slow
       corner leaves ``ctrl_clk`` about 24 ps early at the fast one.
     - medium
     - The crossings carry 40 ps more inter-clock uncertainty for setup and
       hold, the integration notes state the pin skew bound, and requests
       and responses cross as toggles.
     - Sign-off timing at the slow and fast corners with that uncertainty in
       the constraints; the skew script's report of both trees' insertion
       at the crossing registers.

The payload input budget in the plan read 489 ps where 889 ps less the
400 ps outside was meant. It was corrected and was not a design fault.

Second review
-------------

A second reading of the plan, after the RTL freeze, worked three more cases
through it.
Each case has a bench check or an assertion that fails on it, and each was
run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R2-1
     - A reset of one domain alone returns only that side's copy of the
       request toggle to 0. After an odd number of accesses the core would
       see an edge and execute the last access again, for example
       ``CTRL.enable`` = 1 right after a core reset.
     - already handled
     - The request toggle and its tag return to 0 together on either reset,
       and the core executes no request whose tag is 0.
     - Bench runs ``core_reset`` and ``ctrl_reset`` with odd and even access
       counts before the reset, the last one setting ``CTRL.enable``. Before
       a control reset the last access is a ``RATE`` write that meets a
       draining frame, which would change ``RATE`` if it ran again once
       idle. The register block asserts that executed tags run 1, 2, 3, 1
       from either reset.
   * - R2-2
     - The AXI4-Lite readies were gated by a synchronizer output that falls
       at once with the pin. A master whose path is longer than the slave's
       could still take a handshake that the slave had refused, and then
       wait for a response forever.
     - fixed
     - Every ready is a flop. Each reset synchronizer resynchronizes the
       assertion as well, closes its ports at its 2nd edge and resets the
       logic behind them only once the readies are low (eight ``clk``
       edges later in the core, one edge elsewhere).
     - A bench monitor in every run fails when a ready changes between
       edges of its clock, and the reset runs check the edge counts of the
       interface note. The top asserts that no ready is high while the logic
       behind it is in reset.
   * - R2-3
     - Clearing ``CTRL.enable`` with the source always valid can leave the
       input word and the lookups in flight behind the clear, so that the
       next enable starts a frame at the wrong word. A frame whose last word
       was just accepted could also be lost with the gearbox fill.
     - already handled
     - The gearbox waits one cycle for the word in flight, keeps allotting a
       frame whose last word was accepted, and voids a partial frame with an
       abort marker that travels with its lookups to the systematic buffer
       and the parity encoder.
     - Bench run ``disable`` puts the last accepted word on every position
       of a frame at k = 88 and k = 112 with the source always valid, sets
       the enable again while frames drain, and checks the following frames
       bit for bit.

Third review
------------

A reading of the signed-off block of run r05 found five more cases.
Each was run on the design as it stood, and each now has a check that
runs with the bench or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R3-1
     - Clock-gate enables were judged only through the power ratios. Four of
       the five surviving mutants stuck a gate-enable or busy term, and
       nothing functional looked at when a gate opens.
     - already held
     - The design met every rule. The RTL now asserts, for each of the 39
       gates, when it may open and when it must be open, that the operands
       of the matchers, the parity network and the mapper hold while their
       valid is low, each unit's busy output, and that each two-flop
       synchronizer gives its input two edges late. None fired on the
       design. The sign-off's mutant check reads the RTL without
       assertions, so its survivors stay (see the verification note).
     - The assertions in every bench run. ``make hand-mutants`` builds the
       bench on eight mutated copies of the RTL, the five survivors among
       them, and requires an assertion to fail each one.
   * - R3-2
     - The interface note gives the ``ctrl_clk`` edge at which an access
       outstanding at a core reset gets SLVERR, but the bench accepted a
       late SLVERR.
     - already held
     - The RTL met the note's edges. The bench now requires the response at
       exactly the 5th edge, and the slave's reset at the 4th edge of a
       control reset from both sides.
     - Bench runs ``core_reset`` and ``ctrl_reset`` on the RTL and, in the
       sign-off's gate-level check, on both netlists.
   * - R3-3
     - In four-state simulation the macros saw unknown enables for the first
       ten ``clk`` edges of power-up, before the core reset acted, and a
       chip's own simulation would write unknown data into them.
     - fixed
     - The core stops at the 2nd ``clk`` edge after ``rst_n`` falls and
       every macro enable is cut from the 3rd, through ``macro_open``.
       ``sym_valid`` falls at the 3rd edge. The readies fall at the same
       edges as before, ahead of the core's reset. The first two or three
       edges cannot be covered, since only a synchronizer's output may gate
       logic; the interface note says why.
     - The four-state check (``make own-x-check``) watches every control
       output and the six macros' enables from power-up. It failed on the
       RTL before the fix. Bench run ``core_reset`` checks the cut at the
       3rd edge.
   * - R3-4
     - The scan enable's slew was mended only by the routed ECO, because
       the functional case analysis hid its tree from every repair before
       routing.
     - fixed
     - The ``resize`` and ``cts`` stages repair design rules again with
       ``scan_en`` and ``test_mode`` free. The ECO stage is kept for what
       routing alone causes.
     - Run r06: 17 slew misses mended after placement, none after the
       tree, and none left for the ECO.
   * - R3-5
     - The integration note gave no measured power.
     - fixed
     - The note gives full-load standard-cell power with its clock-tree
       share, the idle and half-duty ratios, their corner, workloads and
       run, and the macro powers used for IR.
     - The power check of the own checks in run r06.

Fourth review
-------------

A reading of release 1.0 before the work for release 1.1 found three cases
(R4-1 to R4-3). Comparing the abstracts of the two releases found two more
(R4-4 and R4-5).

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R4-1
     - The integration note said that the IR analysis takes 12 mW for the
       six macros. The sign-off's power check gives the macros their own
       Liberty power at the workload's activity and adds the limits' 1.8 and
       2.4 mW a macro to it: ``macro_power_mw`` was 34.4 mW in run r07, so
       the 1.32% drop of release 1.0 rested on 34.4 mW of macro power.
     - fixed in the documents
     - The integration note states the macro power that the IR analysis of
       each release used, and that it is above the requirements' 12 mW.
     - The IR figure of the recorded sign-off of release 1.1 (run r12).
   * - R4-2
     - The release run of 1.0 ran the sign-off without its release bars
       (``--release``).
     - fixed in the release procedure
     - The release run of 1.1 runs ``signoff run ... --release``, through
       ``make signoff SIGNOFF_FLAGS=--release``. A pending row would fail
       it.
     - The release run r13.
   * - R4-3
     - Hold at FF is the thinnest margin (+8.3 ps in release 1.0). A change
       for power that downsizes cells or swaps their threshold voltage on
       hold-critical paths could take it below zero, or below what a chip
       top's flat timing leaves.
     - held
     - The records of the kept attempts (runs r09 and r10) and of the
       recorded sign-off (run r12) give hold at FF and SS and the worst hold
       paths at FF. The attempt that sized and swapped cells for power (run
       r11) was judged on power and setup slack and not kept, so the
       sign-off never read its hold. The kept changes are the solve in the RTL and the
       sizes of the clock tree's cells; no step that sizes logic for power
       was added to the flow. Hold at FF is +9.7 ps in run r12.
     - Runs r09, r10 and r12, and the sign-off's ``slack`` group.
   * - R4-4
     - The integration note said that the LEF abstract obstructs M1 to M9
       over the whole block. Release 1.0's abstract obstructed only the
       block's own shapes, and left 10% (M1) to 91% (M8) of each layer's
       outline free, so a chip top's router could have run signals over the
       block.
     - fixed
     - The abstract is written with every layer that the block uses
       obstructed over the whole outline. A top that kept to the note has
       no wire over the block; one that routed through release 1.0's gaps
       must move those wires.
     - ``make compare-abstract`` reports, by layer, what release 1.1
       obstructs that release 1.0 left free, and requires every
       obstruction of 1.0 to be kept.
   * - R4-5
     - The north-edge pins (clocks, resets, AXI4-Lite, test and scan) were
       placed by the pin placer from the netlist's connections, so a change
       of the netlist moved them: the first layout of release 1.1 had 112
       pins elsewhere.
     - fixed
     - Every signal pin is placed where release 1.0 placed it, from
       ``place_pin`` commands that ``scripts/freeze_pins.py`` wrote from
       release 1.0's abstract.
     - ``make compare-abstract``: outline, 541 pins and their shapes equal
       to release 1.0's.

Fifth review
------------

A reading of the plan for release 1.2, a functional ECO on release 1.1's
routed block, found R5-1 to R5-5 before the work began. R5-2 and R5-5 hold
several cases, one row each.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R5-1
     - A clone of main as it landed holds no tags, neither ``v1.0`` nor
       ``v1.1``, so ``make compare-abstract`` stopped at ``git archive
       v1.0``, and "git checkout v1.0" in the README and the release note
       pointed at nothing.
     - fixed
     - Every release is named by its commit: 1.0 is ``c563a13``, 1.1 is
       ``5ff7e0b``, and the release note names 1.2's. The abstract
       comparison takes a commit (``ABSTRACT_REF``, by default ``5ff7e0b``)
       and stops with a message when the clone lacks it.
     - ``make compare-abstract`` in the release run r17, from a fresh clone
       of main without tags.
   * - R5-2a
     - Gaps between frames at any duty, half duty and single cycles
       included, and the first word of a frame after a gap.
     - covered
     - The patched bench checks zeros in every cycle with ``sym_valid`` low,
       in every run. ``test=stalls`` sweeps the gap before each frame from 1
       to 66 cycles and fails unless every gap from 1 to 64 occurred; the
       scoreboard checks each first word. ``test=half`` counts its frames
       after a gap of 56 to 72 cycles.
     - The ECO's ``bench`` check (runs r15 and r16).
   * - R5-2b
     - A core reset in mid-frame: zeros from the edge at which ``sym_valid``
       falls.
     - covered
     - ``test=core_reset`` counts the frames cut at the 3rd ``clk`` edge
       that were followed by ``sym_valid`` low and zeros.
     - As R5-2a.
   * - R5-2c
     - ``CTRL.enable`` cleared in mid-frame, the partial frame discarded.
     - covered, with a limit
     - ``test=disable`` counts the drains that ended with ``sym_valid`` low
       and zeros after a partial frame was taken. No word of a discarded
       frame reaches the port, so the fall counted is that after the last
       whole frame.
     - As R5-2a.
   * - R5-2d
     - Power-up with both resets low: ``sym_data`` known zero no later than
       ``sym_valid`` is known low.
     - covered
     - Every run checks zeros from the first edge at which ``sym_valid``
       reads low. The Verilator runs start from zeros, so the four-state
       check carries this case: ``sym_data`` is an item of the ECO's run.
     - ``make eco-own-checks`` and its bad input on release 1.1, in run
       r16; the gate-level runs from random starts.
   * - R5-2e
     - A control reset alone does not disturb the symbol stream.
     - covered, thinly
     - ``test=ctrl_reset`` streams with random stalls in its first phase
       and counts the words, gap cycles and changes of ``sym_valid`` during
       control resets alone (113, 21 and 4 with seed 1).
     - As R5-2a.
   * - R5-3
     - The zeros add toggles on 256 output nets at every frame edge, so
       half-duty power may rise.
     - measured
     - Half-duty power is measured on the ECO layout with the patched
       bench's ``half`` run, not carried over from release 1.1: 56.0% of
       full load, as before.
     - The own power check on the ECO layout (runs r15 and r16).
   * - R5-4
     - The mask is new logic on the output path, behind the 355 ps output
       budget, placed among frozen cells near the east edge, and
       ``sym_valid``'s register gains 256 loads.
     - measured
     - The round buffers ``sym_valid``'s net with new cells only and keeps
       every port buffer. The worst symbol path runs from ``sym_valid``'s
       register through the mask with +95.7 ps at SS in the round's
       extraction (+289.7 ps in release 1.1); setup of the block stays
       +64.5 ps. The clock-to-output arcs of the hand-off models grew, as
       the integration note gives.
     - The sign-off's ``slack`` group on the ECO layout; runs r15 and r16.
   * - R5-5a
     - The base and the ECO must not share one design description.
     - fixed
     - ``eco/design.json`` names the patched copy under ``build/eco/src``;
       ``design.json`` still names the frozen RTL and bench.
     - The ``design`` check of both configurations.
   * - R5-5b
     - The bench has no room for a thirteenth run.
     - fixed
     - The cases went into the stimulus of the twelve existing runs, each
       with a count that fails its run if the case never occurred.
     - The ECO's ``design`` and ``bench`` checks.
   * - R5-5c
     - The round must remove the fillers first and route after repair.
     - fixed
     - ``flow/eco_function.tcl`` removes the fillers, then repairs, places,
       destroys the changed nets' wires, routes and fills again, in that
       order.
     - The ``frozen`` check (no start cell moved) and ``routing`` and
       ``drc`` on the ECO layout.
   * - R5-5d
     - A ceiling on rerouted nets taken from the patch alone cannot hold.
     - measured
     - The patch changes 256 outputs, and the round rerouted 624 nets (run
       r15): each changed output touches the net that fed its port buffer
       and its new cell's output, the NOR gates read 101 register outputs,
       and ``sym_valid``'s net and its buffers change too. The goals bound
       the figures from that round.
     - The sign-off's goals in run r16.

Sixth review
------------

Release 1.3 is a new layout from the RTL (revision B) with release 1.2's
port rule and spare cells for metal-only changes. Release 1.2's record
gave R6-1 to R6-4, and a reading of the release 1.3 plan found RB-1 to RB-4
before the work began. R6-5 and R6-6 were found in the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R6-1
     - Release 1.2's mask put a gate and a 256-load net between
       ``sym_valid``'s register and every ``sym_data`` pin; the slowest
       arcs at SS grew from 344.5 to 369.0 ps (``sym_data``) and from
       363.8 to 444.8 ps (``sym_valid``).
     - measured, open for ``sym_data``
     - The plan's registers that load zeros took the arcs to 341.8 and
       355.4 ps but fail the locked bench from a random power-up state
       (RB-1 below), so the mask stays. In the new layout repair works to a
       40 ps tighter symbol-port budget: 372.7 and 354.8 ps. ``sym_valid``
       is faster than in both earlier releases; ``sym_data`` stays
       3.7 ps over release 1.2 after three layouts.
     - The hand-off models of run r22 and ``scripts/port_arcs.py``; runs
       r20 and r21.
   * - R6-2
     - 101 cells drive nothing in release 1.2.
     - fixed
     - A new layout has none. The floorplan check fails on any cell other
       than a spare or a tie cell that drives nothing.
     - ``make check-floorplan-final`` (0 of 21,584 cells) and its bad
       input ``cell-drives-nothing``.
   * - R6-3
     - No spare cells, so any later change is an all-layer ECO.
     - fixed
     - 35 spare groups (32 on ``clk``, 3 on
       ``ctrl_clk``) of the plan's mix, placed by reach, with a map in the
       integration note.
     - The floorplan check's spare items and their four bad inputs; the
       spare map (``make spare-map``).
   * - R6-4
     - CI took 25.0 and 22.3 minutes at release 1.2, over its 20-minute
       aim.
     - fixed
     - The ECO's two CI steps left with the ECO, and the remaining steps
       run in three lanes side by side with pinned thread counts; nothing
       that CI checks was dropped.
     - The CI time in the release record, run r23: 11.0 minutes.
   * - RB-1
     - Output registers cleared by the mapper's reset, 9 edges after
       ``sym_valid`` falls, leave a word on the port through a core reset.
     - fixed, then replaced
     - The registers followed ``sym_valid``'s next state, as the review
       asked, and passed the Verilator runs. The sign-off's gate-level runs
       from random states then failed every run at the first edge (run
       r18): a start with ``sym_valid``'s register low and a nonzero word
       is sampled before any edge can clear it. Only a mask by that same
       register holds the rule in every state, so the port logic is
       release 1.2's.
     - ``gatesim`` (24 of 24 in run r22), ``bench`` with
       ``test=core_reset``, the four-state ``sym_data`` item, the
       assertion ``sym_data_zero_without_valid``.
   * - RB-2
     - A dont_touch spare clock gate stops the tree builder.
     - fixed
     - Spare flops and clock gates stay free until the tree and its repair
       are done, and are set dont_touch after it.
     - The ``cts`` stage; the floorplan check's spare count on the final
       DEF (35 of 35 whole).
   * - RB-3
     - Spare scan flops fail a scan check whether they are inserted
       before or after stitching.
     - fixed
     - Spares are inserted before stitching and chained; the gate's test
       enable is on ``scan_en``. The chains end with their spares (R6-6).
     - The floorplan check's chain items; the scan flush through all 16
       chains (5,695 flops, run r22).
   * - RB-4
     - A 20 um grid gives neither the planned group count nor 25 um of
       reach, and a ``clk`` register in the north-east needs a ``clk``
       group there.
     - fixed
     - Groups are placed by reach first: one per SRAM channel by the
       address pins, one ``clk`` and one ``ctrl_clk`` group in the
       north-east, a diamond lattice of 18 um over the rest, then a group
       wherever a register is still out of reach. The count followed:
       35 groups, 525 cells (2.4% of the standard
       cells), not the plan's estimate of about 20.
     - The floorplan check's reach item per clock: farthest register
       22.73 um (``clk``) and 13.96 um (``ctrl_clk``) from a whole
       group, at most 25.
   * - R6-5
     - With the spare gates' enables tied low, the timer takes the gated
       clock as constant even with the test enable at 1, so the spare
       flops and the scan paths through them go untimed in both modes.
     - fixed
     - The enables are tied high (still through the group's tie cell), so
       the two flops load their tied-low data in every cycle. Taking the
       enables as unknown in the constraints instead left them as
       unconstrained endpoints (run r19).
     - ``constrained`` and ``flow-check`` (runs r18 to r20); the own
       clock-tree check takes those enables as unknown and fails on any
       register without an arrival.
   * - R6-6
     - A spare flop that feeds a functional flop's scan input is left
       undecided by the equivalence check (42 of them in run r18).
     - fixed
     - Each chain ends with its spare flops, which then feed only other
       spares and the scan outputs.
     - ``equiv`` (6 of 6 from run r19 on).

Seventh review
--------------

Release 1.4 adds ``STATUS.strobe_error`` as a metal-only ECO on release
1.3's routed block. A reading of the release 1.4 plan found RD-1 to RD-4
before the work began. Release 1.3's record left R7-1 to R7-3.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - RD-1
     - With keep naming only ``base_layers`` and no layers entry, a listed
       net routed on M6 passes every goal, and a changed pin or clock-tree
       sink passes the same way.
     - fixed
     - The ECO's ``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree``, and holds V5 to V9
       and M6 to M9. The splice fails on any new shape above M5 and V4.
     - ``frozen`` (15 of 15 items, run r28); ``scripts/eco_splice.py`` in
       every round; the mask comparison (M2 to M5 and V1 to V4 changed,
       every other layer unchanged) and its bad input ``m6-shape-added``.
   * - RD-2
     - A changed net routed again in full loses its wiring above M5, or
       cannot reach its far pins with M5 on top.
     - fixed
     - The bit is the group's first flop, whose QN feeds only its
       partner's scan input. Each listed net's wiring by layer was measured
       before the list was fixed. Every changed net keeps its wiring and
       gains or loses only branches. The three nets that reach V5 or above
       (``cmd_wdata_q[3]``'s and ``cmd_wstrb_full_q``'s QN and the core
       reset) are tapped on their own M2 to M5 wire, since the router
       routes such a net again in full (run r24).
     - The wiring table of the design description; the splice's figures
       (every net that gains pins keeps 100% of its wiring, runs r27 and
       r28); ``frozen``.
   * - RD-3
     - The new paths are at risk in setup and hold, seen only at sign-off,
       with no room in the list for hold buffers.
     - fixed
     - Every round times both modes at SS and FF with extracted parasitics
       and fails on an unconstrained endpoint of the change. The first
       round cost read data bit 3 81 ps on the read multiplexer's slowest
       input, so the read-back enters the last gate's SRAM term instead.
       No hold buffer was needed: the bit's D has +60.0 ps of hold at FF.
     - ``make eco-timing`` (runs r25 to r27); the ECO's sign-off timing in
       run r28.
   * - RD-4
     - With every other net held, a spare pin without access cannot be
       reached and the ECO cannot finish.
     - fixed
     - Whole masks from V5 up are held, and the pin access of every spare
       pin used was measured before the list was fixed: every one has two
       to six free access points, so no gate was passed over and no
       neighbour joined the list.
     - The pin-access table of the design description; the route check
       of each round (0 violations on routed nets).
   * - R7-1
     - ``flow/spares.tcl`` opens with a five-line summary, against the
       rule that scripts have no header.
     - open
     - The frozen scripts stay as they are during this ECO, so that make
       builds release 1.3 exactly. The summary is reworded at the next
       layout revision.
     - ``make eco-base-check`` (the base's final DEF equals release 1.3's).
   * - R7-2
     - The 70 spare flops are clocked in every cycle: 0.173 mW at full
       load in release 1.3, idle from 3.3% to 6.6% of full load, carried
       by each of sixteen slices.
     - open
     - A metal-only change cannot untie a gate's enable on every group. On
       the ECO layout the spare cells take 0.173 mW at full load (10.519 mW
       with them, 10.346 without), idle is 6.6% (0.696 mW) and half duty
       57.7% of full load.
     - ``make eco-spare-figures`` after ``make eco-own-checks`` (run r28).
   * - R7-3
     - ``sym_data``'s slowest arc is 372.7 ps against 344.5 ps in release
       1.1.
     - open
     - The change touches no path to the symbol port. The ECO layout's
       models give 372.7 and 354.8 ps at SS, and every arc is within
       0.01 ps of release 1.3's (47 of 257 at SS and 18 at FF one printing
       step slower).
     - ``make eco-port-arcs`` and its bad input (run r28).

Eighth review
-------------

Release 2.0 is layout revision C, a new layout from the RTL built at
800 ps and signed off at two speed grades, with release 1.4's
``STATUS.strobe_error`` in the RTL. A reading of the release 2.0 plan
against the requirements found RC-1 to RC-4 before the work began. The
same reading recomputed the inside port budgets (373, 418 and 683 ps), the
worst path at 800 ps, the power goal of 12.38 mW, the 13.3 mW of macro power
and the slot rule under added stages, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - ``s_axis_tvalid`` arrives 400 ps after the edge, the payload clock
       gates' enable path was allowed 360 ps, and setup uncertainty adds
       27 ps, 787 ps in all. At 888.9 ps that left 102 ps for the gate's
       setup and its clock lead over the ingress flops. At 800 ps it leaves
       13 ps, less than one gate's setup at SS.
     - serious
     - At 800 ps the enable path gets 373 ps less the gate's setup and
       clock lead, about 300 ps, with the gates beside the west pins. The
       ``s_axis_tready`` budget (373 ps) is stated as well. Had the gates
       missed, they would have taken the registered ready alone, with
       ``s_axis_tvalid`` at a hold multiplexer on the ingress register's D.
       They did not miss, so the RTL is unchanged.
     - ``make budgets`` in run r31: the gates +148.0, +150.0 and +183.1 ps
       and ``s_axis_tready`` +153.1 ps at 800 ps; the 1.25 GHz sign-off's
       ``slack`` check in run r32.
   * - RC-2
     - The triage took one loss of 88.9 ps for every path. A ``ctrl_clk``
       path or an AXI4-Lite port loses 177.8 ps, so an AXI4-Lite output
       with 170 ps of slack at 1.125 GHz, counted as safe, misses by 8 ps,
       and a ``clk`` path with 120 ps, counted as failing, keeps 31 ps.
     - minor
     - The loss is stated per clock, and the AXI4-Lite ports with the
       ``ctrl_clk`` logic are a group of the triage. The triage times the
       layout at the grade's periods, so each loss is in the slack.
     - ``scripts/path_groups.py`` in ``make budgets``; run r31, where that
       group started at +339 ps.
   * - RC-3
     - The IR argument compared 34 mW of macro power in all with the
       grade's 13.3 mW. The drop is local, so a ``fakeram_256x64`` whose
       Liberty power is under 0.2 mW at 800 ps could be analysed below its
       2.0 mW while the total still passed.
     - minor
     - Each macro's analysed power must reach 2.0 mW (``fakeram_256x64``)
       or 2.67 mW (``fakeregfile_128x64``) at 1.25 GHz. A macro that falls
       short is listed pending with its figure, since a configuration
       cannot raise the locked figures.
     - ``make macro-power`` in ``make signoff`` and its bad input (one
       SRAM at 1.5 mW). In the 1.25 GHz IR run of run r32 each
       ``fakeram_256x64`` had 5.22 to 5.29 mW and the two
       ``fakeregfile_128x64`` 6.62 and 9.10 mW.
   * - RC-4
     - The requirements hand off the power ratios at idle, half and full
       load, and the plan's hand-off list had them for neither grade.
     - minor
     - ``make handoff`` writes ``power.rst`` with each grade's full-load
       standard-cell power and its idle and half-duty shares, from the
       grade's own power check. The README's results table gives them too.
     - The hand-off read-back, which fails when a grade's row is missing
       (``power_row_missing`` in ``make handoff-check-bad``).

Release 1.4's record left three items open. Revision C closes two of them,
and the third is now held to each grade's budget.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R7-1
     - ``flow/spares.tcl`` opened with a five-line summary, against the
       rule that scripts have no header.
     - fixed
     - The summary is gone, since revision C builds the layout afresh and
       no frozen script has to stay as it was.
     - ``flow/spares.tcl`` from commit ``d23c42a``, which begins with its
       first command.
   * - R7-2
     - The spare flops were clocked in every cycle: 0.173 mW at full load
       in release 1.4, and idle rose to 6.6% of full load, in each of
       sixteen slices.
     - fixed
     - Each spare clock gate takes its domain's synchronized reset as
       enable, low in operation, so the spare flops take no clock edge at
       any load. ``scan_en`` opens every group in shift, and a metal-only
       change starts a group by moving the enable to the group's TIEHI.
       Idle was 6.2% of full load at both grades in run r32 (0.653 and
       0.723 mW), against 6.6% in release 1.4. The spare cells took
       0.024 mW at full load at 1.125 GHz (``make spare-figures``, run
       r33), against 0.173 mW.
     - The own power check of each grade in run r32 and ``make
       spare-figures``; the scan flush through every chain.
   * - R7-3
     - ``sym_data``'s slowest arc at SS was 372.7 ps in release 1.4,
       against 344.5 ps in release 1.1.
     - open
     - Revision C keeps release 1.3's tighter repair budget on the symbol
       port. ``make handoff`` holds the slowest ``sym_data`` and
       ``sym_valid`` arcs of both models to 507 ps at 1.125 GHz and 418 ps
       at 1.25 GHz, and gives them beside release 1.1's 344.5 ps. In run
       r33 the slowest ``sym_data`` arc at SS was 361.9 ps and
       ``sym_valid``'s 329.9 ps.
     - The port-arc check of the hand-off models at each grade
       (``make handoff``), with its bad inputs.

Ninth review
------------

Release 2.1 adds layout revision D, a compact derivative of the same RTL in
an outline 15% smaller, with the same ports, pin edges and pin order, and
both speed grades signed off from its one GDS. Revision C stays as the
block that meets the requirements' outline. A reading of the release 2.1
plan against the requirements found RE-1 to RE-6 before the work began. The
same reading recomputed the outline (a die of about 117.5 x 94.0 um and a
core of about 115.4 x 91.9 um), the utilizations of about 64% at the
floorplan and 69% at the end, the keep-out's new place and the 1.3 um gap
between it and the SRAM row, the pin capacity of every edge, the port
budgets at 800 ps and the macro power for IR, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RE-1
     - Each SRAM with its 10 um channel takes 26.72 um. West of the
       keep-out (x 35 um) there are 33.9 um, room for one SRAM and its
       channel but not a second channel, and the other three need 80.2 um
       east of x 59 um, where 57.45 um remain. Every order of the single row
       puts a channel over x 35 to 59 um, and even spacing puts two there
       (27.8 to 37.8 and 54.5 to 64.5 um). Such a channel reaches the rows
       south of the keep-out only on M7 or around it.
     - serious
     - The row is built as two back-to-back pairs, each pair sharing one
       channel between its pin edges. Channel A runs from x 17.8 um to at
       most 35 um (7.8 to 17.2 um wide) and channel B starts at 59 um or
       later. Both are 10.26 um, at 17.80 to 28.06 um and 61.50 to
       71.76 um, clear of the keep-out's x range of 35.02 to 59.02 um.
     - Revision D's floorplan check, whose items on each channel's
       clearance of the keep-out's x range passed on the placed and final
       DEF of run r35 (0 faults in 77 items). Its bad inputs
       ``channel-over-keepout`` and ``channel-b-over-keepout`` in ``make
       check-floorplan-bad LAYOUT_REVISION=D``, which CI runs, move SRAMs
       1 and 2 by 8 um east or west, so that channel A reaches 36.06 um or
       channel B starts at 53.50 um, and each fails its channel's item.
   * - RE-2
     - The single row leaves 8.5 x 42 = 357 um2 under the control pins for
       a control unit of about 320 um2 at synthesis, 90% before scan, clock
       tree and repair. Moving the level-1 tables (about 746 um2 of flops)
       south of the row, with the channels 24% full, puts the rest of the
       block near 70% against an average of 59%.
     - serious
     - The paired row leaves a control region of 28.0 um east of the row.
       The channel widths and the place of the level-1 tables follow from
       the trial's area per region. At 10.26 um no region of the trial's
       placement was more than 2.3 points above the block's 61.4% (channel
       A 61.6%, channel B 57.3%, control region 60.6%, band south of the
       row 63.7%), so the widths were kept.
     - The density by region of the trial's placement and final block
       (``make region-density``, run r35).
   * - RE-3
     - At 54% a core of 10,602 um2 holds 5,725 - 3,371 = 2,354 um2 of cells
       against 3,381 um2 synthesized. The smallest core at 54% is
       12,504 um2, revision C's, so with revision D as the only layout the
       floorplan check fails on every landing or stops holding the
       requirement.
     - serious
     - Revision C stays as the block at the requirements' outline (54%, a
       die of 12,995.5 um2), with its hand-off and abstract unchanged.
       Revision D is added beside it with its own configurations and its
       own starting utilization, 64.4%, frozen after its trial. The locked
       limits are unchanged, since they hold no utilization and their die
       goal of 12,996 um2 holds for both.
     - Both revisions' floorplan checks, in ``make signoff`` and in CI.
       ``make revision-c-def`` in ``make signoff``: in run r36 revision C's
       final DEF equalled release 2.0's (sha256 ``d0d4ba3f...``), and its
       bad input, a DEF with one word changed, failed.
   * - RE-4
     - 0.85 x 12,995.5 = 11,046.2 um2, so a die of 11,048 um2 would pass a
       goal of 11,050 um2 while only 14.99% smaller.
     - minor
     - ``die_area_um2`` at most 11,046 in both revision D configurations
       (``witherite_psm-compact`` and ``witherite_psm-compact-1250``).
       Revision D's die is 11,045.8 um2.
     - The ``goals`` check of both configurations in the record run r37
       and the release run r38.
   * - RE-5
     - Gating ``strobe_error_q`` with the status group's enable fails on a
       partial-strobe write to ``CTRL`` while idle. It sets bit 3 alone,
       with no frame count or bit 1 or 2 event, so the gated flop takes no
       edge and stays 0.
     - minor
     - The flop stays on the ungated ``clk``, one of 5,704 flops. Only its
       stale comment is corrected, with no change to the logic, so revision
       C's netlist and DEF stay those of release 2.0.
     - Equivalence of the placed netlist with the RTL in CI, and the
       sign-off's ``equiv`` and ``rtl`` checks. Revision C's final DEF
       equal to release 2.0's after the change (run r36).
   * - RE-6
     - SRAM 0 (pins east) lies against the west core edge, with its M4
       obstruction 1.08 um from the die edge from y 50.9 to 92.9 um, so an
       M4 payload pin there cannot route, and the pin order would mix M4
       and M6 pins.
     - minor
     - The 130 payload pins keep their order and are fitted to y 1.600 to
       49.800 um on the west edge, below the SRAM row's south edge at
       50.88 um.
     - The floorplan check's item "130 payload pins below the SRAM row"
       and the router's check on the final DEF (0 violations in run r35).
       ``make compare-revisions``, which requires revision C's pin names,
       edges, layers and order, and fails on its bad input, two symbol pins
       swapped.

A reading of release 2.0 as released found four more items (R8-1 to R8-4),
and R7-3 stays open.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - R8-1
     - The comment on ``strobe_error_q`` named a spare flop that no longer
       exists.
     - fixed
     - The comment is corrected, and the logic is unchanged (RE-5).
     - ``make revision-c-def``: revision C's final DEF is release 2.0's
       (run r36).
   * - R8-2
     - The README had grown to about 400 lines.
     - fixed
     - The README returns to a short page (what the design is, the
       picture, the results table of both revisions, how to build and test,
       and the tools), and the release history moves to the release note.
     - The README and the release note.
   * - R8-3
     - The runs table left the global-route overflow empty in every run
       since r14.
     - fixed
     - The table gains a column for the layout revision and gives the
       overflow of every run from r35 on. Where the global route could be
       read again (r30 and r32 to r34) the figure is filled in, and
       elsewhere it reads "not recorded".
     - The runs table.
   * - R8-4
     - The sign-off reports its antenna check as not applicable ("the kit
       has no antenna rules"), and no document said so.
     - fixed in the documents
     - The README's results table and the verification note state that no
       antenna rule is judged at sign-off, because the ASAP7 kit carries
       none. Beside it they give the router's own count, 0 violations at
       global route and 0 nets and 0 pins after detailed routing for both
       revisions (runs r35 and r36), and say that it rests on LEF files
       without antenna data.
     - The README's results table, and the verification note, section
       "Known limits".
   * - R7-3
     - ``sym_data``'s slowest arc at SS was 361.9 ps in release 2.0,
       against 344.5 ps in release 1.1.
     - open
     - Both revisions are held to the 418 ps that 1.25 GHz leaves inside
       the block. The slowest arc at SS is 361.9 ps in revision C (run r34)
       and 387.6 ps in revision D (``sym_data[194]``, in the hand-off models
       of run r35's layout), and at FF 212.1 and 217.3 ps. Revision D is
       25.7 ps slower than revision C.
     - The port-arc check of each revision's hand-off models at each grade
       (``make handoff``).

Tenth review
------------

Release 2.2 adds derivative 1P, the block built from single-port SRAMs
only, and its layout revision E in revision C's slot, beside revisions C
and D. A reading of the release 2.2 plan against the requirements found
RF-1 to RF-9 before the work began. The same reading recomputed the macro
areas and bit counts against the kit's views, and the power scaling of the
new macros, and found them sound. Findings R9-1 and R7-3 come from the
review of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - With a read-address register added for closure (L = 2, which the
       two-port rule L < 16 allows), frames back to back at full rate put
       frame f's last label read and frame f + 2's write of word 0 into
       the same bank in cycle 65. The sign bank collides from L = 3 (row 31
       read and row 0 written in cycle 66).
     - serious
     - In 1P the first read follows a frame's last write by exactly one
       cycle, as released. A stage added for closure goes before the
       systematic word register or after the read data. The sign bank's
       limit is L of at most 2 (specification, section "Bank schedule").
     - The assertions ``label_bank_read_and_write_apart`` and
       ``sign_bank_read_and_write_apart``, in the locked bench's
       ``workload`` and ``rates`` runs at full rate and in the unit bench's
       ``back_to_back`` run. ``make sysbuf-tests-bad`` delays the reader by
       one cycle and requires the assertion to fail; it fires 65 cycles
       after frame 0's last write.
   * - RF-2
     - Every kit macro costs 1.345 pJ a clock edge and 0.129 mW of leakage
       whatever its size, and the sign-off adds ``macro_mw`` to that. Six
       ``fakeram_64x22`` clocked every cycle come to about 19 mW in the
       drop analysis against about 6 mW for two ``fakeram7_128x64``, and
       the area they save buys nothing in a fixed outline.
     - serious
     - Each label bank is one ``fakeram7_128x64`` (macros 3,667.5 um2,
       57.1% at the floorplan). The revision E file adds 2.4 mW for it and
       0.43 mW for ``fakeram_32x46``, and the macro-power check holds them
       to 2.67 and 0.48 mW at 1.25 GHz.
     - The sign-off's power and IR checks cannot run in the 1P
       configurations, because the locked limits name
       ``fakeregfile_128x64``, which revision E does not hold; they stand
       in ``signoff/pending``. ``make drop-1p`` runs them with that entry
       left out, at both grades, and ``make macro-power`` reads its
       1.25 GHz run: label banks 5.81 mW, sign banks 2.21 mW, IR drop
       0.94% (run r39).
   * - RF-3
     - With only the file list or a define changed, the macro placement
       looks for a ``fakeregfile_128x64`` and stops, the macro grid
       connects only the released masters, the SDC's 10% derate leaves the
       banks' 218 ps access without it, the grade generator copies the
       two-port file list into the 1P design file, and the 1P synthesis
       overwrites the folder that revisions C and D read.
     - serious
     - ``MEMORY_SET`` selects the design file, and with it the sources,
       the define, the macros and their views, the models and the
       synthesis folder (``build/flow_e/synth``). The macro placement, the
       macro grid and the floorplan check find macros by instance path or
       class, and the constraints derate every macro by the pattern
       ``*/fake*``. ``designs/witherite_psm_1p.json`` is a base file of its
       own, and the generator derives its 1.25 GHz twin.
     - ``make released-def``: revisions C and D's final DEFs equal releases
       2.0's and 2.1's (a copy of the tree at ``3bfd489``, and run r40).
       The sign-off's ``macros`` and ``sdc`` checks on revision E (15 and
       21 items). ``make grade-design-check`` on both pairs, and its bad
       input, a base file with one more bench run, for each pair.
   * - RF-4
     - A payload pin moved by one M4 track, or an edge refitted as
       revision D's was, passes a comparison of names, directions, edges,
       layers and order, and a chip top routed to revision C's abstract
       misses it.
     - serious
     - Revision E takes revision C's frozen pin script without refitting.
       ``make compare-revisions`` compares revision E's abstract with
       revision C's in full: size and every pin shape, with the
       obstructions listed by layer.
     - ``make compare-revisions`` (541 pins, 578 shapes equal) and its bad
       input, the first pin moved by 0.144 um, which fails on that pin's
       shapes, in runs r40 and r41.
   * - RF-5
     - Every bank has its pins on one M4 edge, so no bank faces both the
       systematic word register and the mapper. Both slots' banks in one
       column (65.6 um) do not fit below the matcher row, two columns
       facing the same way put one column's pins against the other's back,
       and ``fakeram_32x46``'s pins are 0.096 um apart with no fallback.
     - serious
     - Two columns, each a label bank over its sign bank, face one shared
       channel of 10 um that holds the systematic word register, the
       staging register and the read multiplexers, the west column
       flipped, with the mapper east of them. If the router could not reach
       the sign bank's pins, each sign bank would become two
       ``fakeram_64x20``.
     - Revision E's floorplan check (nine bank items, 0 faults on the
       placed and final DEF) and its five bad inputs. The trial's global
       route (34 gcell edges over the adjusted capacity, none short of
       tracks) and detailed route (0 violations), so the fallback was not
       needed (run r39).
   * - RF-6
     - CI ran only revision E's flow, equivalence, early sign-off and the
       locked bench on the 1P RTL, so a broken staging-register load or
       bank select landed unnoticed until ``make signoff``.
     - serious
     - CI runs the 1P configuration's lock, design, bench, coverage and
       mutant checks, the bench at 1.25 GHz, revision E's floorplan check
       and bad inputs, the unit bench of the systematic buffer on both
       memory sets and the single-port rule's bad input.
     - CI's table of steps and its time on the release commit.
   * - RF-7
     - A sign row was said to hold two payload words; a payload word is 128
       bits.
     - minor
     - Two systematic words.
     - The specification, section "Sign rows".
   * - RF-8
     - The model's X after a write becomes a constant in the two-state
       bench, gate and mutant runs, so logic that used a written bank's
       output could pass.
     - minor
     - The models of the single-port macros return a word from a linear
       feedback shift register after every write.
     - The unit bench fails on a 1P buffer whose read data is selected by
       the current read slot instead of the registered one.
   * - RF-9
     - CI took 11.1 minutes on 14 of 15 cores for revisions C and D, and a
       second synthesis and flow could bring the longest lane near 18
       minutes.
     - minor
     - Four lanes with pinned threads (4, 4, 3 and 4), the 1P front end and
       revision E's flow in a lane of their own, and the time recorded.
     - CI's time on the release commit.
   * - R9-1
     - With a third revision the README's results table would widen to
       six columns.
     - minor
     - One column per revision, with both grades' figures in a cell where
       they differ.
     - The README's results table.
   * - R7-3
     - ``sym_data``'s slowest arc at SS was 361.9 ps in release 2.0,
       against 344.5 ps in release 1.1.
     - open
     - Every revision is held to the 418 ps that 1.25 GHz leaves inside
       the block. The slowest arc at SS is 353.9 ps in revision C,
       379.5 ps in revision D and 378.7 ps in revision E (run r43's
       hand-off).
     - The port-arc check of each revision's hand-off models at each grade
       (``make handoff``).

Eleventh review
---------------

Release 2.3 mends two faults of the control port's reset handling and
restores the reset pins' timing bound, and a reading of release 2.2's
sign-off reports, its pending list and its stand-in found RF-10.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-10
     - Both 1P configurations included the locked limits, whose macro
       power names ``fakeregfile_128x64``, and the sign-off stopped the
       power run of a layout without that macro, so revision E's power,
       IR and standard-cell power goal could not run. A locked entry
       cannot be left out of one configuration, so RF-2's fix could not
       be applied as planned.
     - serious
     - Derivative 1P has its own locked limits, equal to the two-port
       ones but for the second macro power (``fakeram7_128x64`` at
       2.4 mW). Both 1P configurations include it, revision E's file keeps
       only the sign banks' 0.43 mW, and ``make drop-1p`` with its three
       pending rows is gone.
     - The sign-off's power and IR checks of both 1P configurations in
       runs r42 and r43. Revision E's final DEF is not release 2.2's,
       since release 2.3 changes the RTL, so the layout is judged afresh
       rather than compared.

Twelfth review
--------------

Release 2.4 reads release 2.3's hand-off models against the inside
budgets of every port and finds RF-11; R7-3 stays open with new figures.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-11
     - The constraints count a port's outside delay from the registers'
       mean clock arrival, and the hand-off models count its arc from the
       clock pin. A register clocked after the mean met the constraints
       while its arc did not, and only the hand-off showed it: release
       2.3's ``s_axis_tready`` arcs were 386.1 ps (revision C) and
       376.7 ps (revision E) against 373 ps at 1.25 GHz.
     - serious
     - The flow's ECO stage writes a model of the routed block as the
       hand-off does, holds every output's arc 5 ps inside its budget at
       1.25 GHz (the symbol port 45 ps inside) by sizing, threshold swaps
       and buffers, and fails when any port's arc is left over its budget.
       The hand-off's port-arc check now covers every port group, inputs'
       setup too.
     - The ECO stage's model check (``make eco-arcs``) and its bad input
       (``make eco-arcs-bad``) in ``make signoff``; the port-arc check of
       each revision's hand-off models at both grades (``make handoff``),
       with a late port of each group as bad inputs.
   * - R7-3
     - ``sym_data``'s slowest arc at SS was 361.9 ps in release 2.0,
       against 344.5 ps in release 1.1.
     - open
     - The ECO holds the symbol port's arcs to 373 ps at SS in every
       revision. The slowest arc is 353.9 ps in revision C, 366.5 ps
       in revision D and 373.6 ps in revision E (run r44's hand-off).
     - The ECO stage's model check and the port-arc check of each
       revision's hand-off models.
