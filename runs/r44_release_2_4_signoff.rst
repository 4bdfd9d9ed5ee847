r44: release 2.4, the ECO's port arcs on all three layouts, signed off from a clean clone
=========================================================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` on commit ``4463d90``, 8 threads,
in a clean clone whose ``build/`` started empty, 2 hours 42 minutes. It
synthesized both memory sets, built revisions C, D and E from the
floorplan to GDS, and then for each revision ran the sign-off command at
both grades, the own checks and their bad inputs at each grade's period,
the floorplan check of the final DEF, the ECO's port-arc check with its
bad input (``make eco-arcs``, ``make eco-arcs-bad``), for revision E the
unit bench of the systematic buffer and its bad input, and ``make
macro-power`` with its bad input. ``--record`` wrote the six
configurations' rows of ``runs/signoff.csv``.

On the same build: ``make handoff-revision`` and ``make
handoff-check-bad`` for each revision, ``make compare-abstract
ABSTRACT_REF=af74f91`` and its bad inputs, and ``make compare-revisions``
and its bad inputs. CI (``.ci/run`` in another clean clone of
``4463d90``, with an empty environment, niced beside the run) passed 23
steps of 23 in 24.7 minutes.

Every stage up to ``route`` gave the same DEFs as the build of run r43's
commit, and the final DEFs of the clone equal those of the working build
from which the ECO was tried.

The ECO
-------

Before the ECO, the flow's model of each routed block gave the hand-off's
arcs of run r43. The ECO's targets at SS are 368 ps for ``s_axis_tready``
and 373 ps for the symbol port.

.. code-block:: text

   revision C  ECO: s_axis_tready arc 386.1 ps in the model, target 368.0 ps
               ECO: 1 cells added or resized, 5 nets routed again
               u_ingress.tready_q  SDFHx3_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R
   revision D  ECO: sym_data[16], [18], [27], [28], [30], [36] over 373.0 ps (worst [27] 379.5 ps)
               ECO: 5 cells added or resized, 13 nets routed again
               u_mapper.sym_valid_q SDFHx4 L -> SL; two NOR2xp67_R -> NOR2xp33_SL;
               one BUFx2 L -> SL; one BUFx2 added by the design-rule repair
   revision E  ECO: s_axis_tready 376.7 ps and sym_data[0], [3], [6], [15], [214] over their targets
               ECO: 11 cells added or resized, 27 nets routed again
               u_ingress.tready_q SDFHx1 R -> L; four NOR2 and one INVx1 resized or swapped;
               one BUFx6f_R -> BUFx4_L; four BUFx2 added by the design-rule repair (35 slew misses)

In revision C the timing repair took the ready register down from
``SDFHx3`` to ``SDFHx1``: its clock pin loads the leaf of the tree less,
and the register is clocked earlier. The design-rule repair added the same
buffers as in run r43 (one in revision D, four in revision E). Neither
repair moved an unchanged cell.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision C: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-compact-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision D: every sign-off step passed at both grades
   SIGNOFF PASS witherite_psm-1p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS witherite_psm-1p-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   macro_power: PASS 8 macros analysed at their grade's power or above
   revision E: every sign-off step passed at both grades
   every sign-off step passed for revisions C D E at both grades

Hand-off
--------

Port arcs at SS of each revision's hand-off models, the same as the ECO
stage's own model after routing:

.. code-block:: text

   revision C   handoff: PASS 13 checks passed, 0 failed
     SS  sym_data 319.9 to 353.9 ps, sym_valid 307.7 ps, s_axis_tready 359.5 ps
         setup: s_axis 87.7 ps (s_axis_tvalid), s_axil 259.7 ps (s_axil_awvalid); s_axil outputs 379.9 ps
     ok    SS: s_axis_tready 359.5 ps, budget 373.0 ps at a period of 800 ps
   revision D   handoff: PASS 13 checks passed, 0 failed
     SS  sym_data 287.2 to 366.5 ps, sym_valid 290.3 ps, s_axis_tready 341.7 ps
         setup: s_axis 84.1 ps (s_axis_tvalid), s_axil 214.4 ps (s_axil_awvalid); s_axil outputs 367.1 ps
   revision E   handoff: PASS 13 checks passed, 0 failed
     SS  sym_data 315.6 to 373.6 ps, sym_valid 362.0 ps, s_axis_tready 338.3 ps
         setup: s_axis 21.3 ps (s_axis_tvalid), s_axil 198.2 ps (s_axil_awvalid); s_axil outputs 397.5 ps

.. code-block:: text

   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both,
     and every metal and via obstruction of the first abstract kept (15 and 15 obstruction shapes)
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same order along each edge
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes equal in both;
     obstructions listed above (15 and 15 obstruction shapes)

Every port arc of every revision is within its budget at both grades, and
each late port of the bad inputs (``sym_data[0]``, ``s_axis_tready``,
``s_axis_tvalid``'s setup, ``s_axil_rdata[0]``, ``s_axil_awvalid``'s
setup) fails at both grades in each revision. At FF the slowest arcs are
203.2, 207.8 and 213.8 ps (symbol port) and 200.4, 188.1 and 189.7 ps
(ready).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (1.125 GHz; 1.25 GHz)
     - Revision C
     - Revision D
     - Revision E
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
     - +34.0, +9.1 ps
   * - standard-cell power, sign-off
     - 10.469; 11.619 mW
     - 10.733; 11.912 mW
     - 10.925; 12.124 mW
   * - own power; idle; half
     - 10.445; 11.593; 5.8%; 57.4%
     - 10.710; 11.886; 5.4%; 56.8%
     - 10.891; 12.087; 5.2%; 57.0%
   * - IR, worst rail
     - 0.93%; 1.03% (``VSS``)
     - 1.21%; 1.35% (``VDD``)
     - 0.87%; 0.97% (``VDD``)
   * - cells; wire
     - 22,773; 182,818 um
     - 22,970; 178,024 um
     - 23,508; 188,687 um
   * - coverage; mutants
     - 100%, 100%; 93.3%, 80%
     - the same RTL
     - 100%, 100%; 96.7%, 90%

Against run r43, setup and hold at FF are unchanged in every revision and
the sign-off's power moved by at most 0.001 mW; revision E's hold at SS
fell from +35.3 to +34.0 ps, on a path from ``sym_valid``'s register to a
symbol register, whose fan-out the ECO resized in part.

What was not run
----------------

The release bars (``--release``) were not applied in this run, since the
sign-off refuses them together with ``--record``; run r45 applied them to
the same build.
