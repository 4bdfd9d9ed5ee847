r35: revision D's trial layout, the paired SRAM row
===================================================

Run
---

The flow from the shared synthesized netlist to GDS for layout revision D
(``make final LAYOUT_REVISION=D``, 8 threads, 84 s from the floorplan on)
on the code of commit ``1f8e984``, with ``flow/revision_d.mk`` as the
specification's first floorplan sets it: a die of 117.558 x 93.960 um, the
SRAM row as two back-to-back pairs with channels A and B of 10.26 um, the
pins of revision C fitted to the outline and a placement density of 0.66.
Then, on that layout: ``signoff run`` of both revision D configurations
with ``--only slack,electrical``, ``make budgets`` at both grades, ``make
own-checks`` at both grades, ``make flow-equivalence``, the floorplan check
and ``make region-density`` at placement and on the final block.

Floorplan
---------

.. code-block:: text

   Outline: standard cells         3039.6 um2
   Outline: scan flop growth        410.1 um2 (5626 flops)
   Outline: macros                 3370.8 um2
   Outline: core                  115.398 x 91.800 um
   Outline: die                   117.558 x 93.960 um
   Outline: utilization             64.38 %
   Keep-out: 35.023 25.584 59.023 49.584 um
   SRAM channels: A 10.26 um, B 10.26 um; row ends 28.00 um from the core's east edge
   Pins: 152 on the north edge, 101.868 to 125.388 um fitted onto 92.076 to 115.596 um
   Pins: 130 on the west edge, 15.468 to 55.824 um fitted onto 1.600 to 49.800 um
   Pins: 257 on the east edge, 6.300 to 95.772 um fitted onto 5.800 to 88.170 um
   Spare groups on clk: 29, farthest register 22.8 um from a whole group (limit 23.0 here)
   Spare groups on ctrl_clk: 1, farthest register 16.6 um from a whole group (limit 23.0 here)

Channel A lies at x 17.80 to 28.06 um and channel B at 61.50 to 71.76 um,
so both clear the keep-out's x range of 35.02 to 59.02 um. The floorplan
check passed on the placed and the final DEF (0 faults in 77 items).

Density by region
-----------------

Row density is the standard-cell area over the free row area of each
region (``scripts/region_density.py``). Revision C's placement (the same
netlist, release 2.0's layout) is given beside it.

.. list-table:: Row density at placement, %
   :header-rows: 1

   * - Region
     - Revision D, placed
     - Revision D, final
     - Revision C, placed
   * - Channel A (D); channels 0 and 1 (C)
     - 61.6
     - 67.1
     - 39.7, 51.9
   * - Channel B (D); channels 2 and 3 (C)
     - 57.3
     - 68.1
     - 29.3, 38.3
   * - Control region east of the SRAM row
     - 60.6
     - 64.2
     - 33.6
   * - Band of 10 um south of the SRAM row
     - 63.7
     - 67.3
     - 58.6
   * - Ring of 6 um around the keep-out
     - 61.0
     - 64.6
     - 58.1
   * - In front of the label and sign buffers
     - 62.5
     - 66.6
     - 53.7
   * - Rest of the core
     - 61.0
     - 64.9
     - 46.0
   * - Block
     - 61.4
     - 65.6
     - 47.8

Each channel holds two matchers' logic, about 480 um2 with scan, against
about 300 um2 of free rows, so the placer put part of the level-1 tables in
the band south of the row. No region lies more than 2.3 points above the
block's average at placement (channel B is 4.1 points below it), and the
control region, now 28 um wide, is no denser than the rest. No region calls for another channel
width, so the widths are kept. The cell names follow the netlist, in which
the level-1 table flops of ``g_matcher[2]`` fill most of channel A.

Global route
------------

.. code-block:: text

   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (63.8, 61.6) (66.1, 63.8) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 215101 um

No edge is short of tracks. Revision C's global route has 44 edges over
the adjusted capacity and 229,068 um of wire. Of the 23 congestion entries
of revision D, 19 lie over the two label and sign buffers (71 of 72 in
revision C), 3 in the band south of the row and one beside the keep-out;
none lies in a channel or the control region. The tightest area is in
channel B, at 94%. Detailed routing finished with 0 violations, and the
router found no antenna violation.

Paths by unit
-------------

.. list-table:: Worst setup slack of each group on the final block, SS, flow's extraction, ps
   :header-rows: 1

   * - Group
     - 800 ps
     - 888.9 ps
   * - Parity hold register to mapper signs
     - +74.5
     - +163.4
   * - Gearbox shifter and buffer
     - +76.3
     - +165.2
   * - CSR read data
     - +82.1
     - +171.0
   * - CSR and table writes
     - +93.2
     - +182.1
   * - Payload input (``s_axis_tvalid`` to the ready flop)
     - +96.7
     - +185.6
   * - Valid to clock gates
     - +98.3
     - +187.1
   * - Symbol output
     - +128.7
     - +217.6
   * - Payload clock gates (``g_word[0]``)
     - +129.8
     - +218.6
   * - Payload ready
     - +153.8
     - +242.7
   * - Matcher, mapper, accumulator update
     - over 150
     - over 240

Timing by stage at 800 ps, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision D
     - Revision C
   * - Global placement
     - +49.5
     - -9.2
   * - Scan chains stitched
     - -40.7
     - -18.0
   * - Repair
     - +40.6
     - +43.7
   * - Placement
     - +22.7
     - +53.0
   * - Clock tree
     - +7.9
     - +12.8

Sign-off timing and the own checks
----------------------------------

.. code-block:: text

   witherite_psm-compact-1250  PASS electrical 13 of 13, PASS slack 45 of 45
   figures: period_ns=0.8 setup_slack_ns=0.085339 hold_slack_ns=0.006309
   witherite_psm-compact       PASS electrical 13 of 13, PASS slack 45 of 45
   figures: period_ns=0.88889 setup_slack_ns=0.17423 hold_slack_ns=0.006309

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D
     - Revision C (release 2.0)
   * - Setup at 800 ps, 888.9 ps
     - +85.3, +174.2 ps
     - +78.9, +167.7 ps
   * - Hold
     - +6.3 ps
     - +7.7 ps
   * - Standard-cell power at full load, 1.25 GHz, own script
     - 11.597 mW (idle 4.8%, half 56.6%)
     - 11.644 mW (idle 6.2%, half 57.4%)
   * - Flops behind clock gates; SLVT share
     - 98.9%; 1.4%
     - 98.9%; 2.0%
   * - Largest insertion at SS; skew on ``clk``
     - 223.2 ps; 22.1 ps
     - 230.2 ps; 23.6 ps
   * - Spare groups; farthest register
     - 30; 22.36 um (``clk``), 13.28 um (``ctrl_clk``)
     - 35; 22.30 um, 18.58 um
   * - Utilization at the floorplan, at the end
     - 64.4%, 68.8%
     - 54.6%, 58.2%

The own checks passed at 1.25 GHz except ``keepout_routes``, whose
floorplan check was called with revision C's settings; the script now takes
the revision's settings file, and it passed at 1.125 GHz. Equivalence of the
placed netlist with the RTL passed (EQUIVALENT).

Hand-off and pins
-----------------

``make handoff-revision LAYOUT_REVISION=D`` (67 s) read back all 13 views
and held the port arcs of both models to each grade's inside budget.
``make compare-revisions`` then compared revision D's abstract with revision
C's (release 2.0's layout), and its bad input failed.

.. code-block:: text

   handoff: PASS 13 checks passed, 0 failed
   ok    SS: sym_data[194] 387.6 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 349.5 ps, budget 373.0 ps at a period of 800 ps
   ok    FF: sym_data[34] 217.3 ps, budget 418.0 ps at a period of 800 ps
   ok    FF: s_axis_tready 192.2 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts: PASS 541 pins with the same names, directions, edges and layers, in the same
     order along each edge (west 130, east 257, north 152), size 127.332 BY 102.06 and 117.558 BY 93.96
   compare_abstracts fails on two pins out of order:
     east edge: the order differs from place 0 on (sym_data[0] became sym_data[2])

The slowest ``sym_data`` arc at SS is 387.6 ps, 25.7 ps over revision C's
361.9 ps and 43.1 ps over release 1.1's 344.5 ps, within the 418 ps budget
at 800 ps. The path behind it was not traced in this run. ``make budgets
GRADE=1250`` on the same two layouts (the build of run r37) traced it
afterwards. The worst symbol output keeps +128.7 ps in revision D
(``u_mapper.g_output[3].sym_data_q[11]`` to ``sym_data[203]``) against +160.9 ps in
revision C, and the paths from ``sym_valid_q`` through the mask's fan-out
to 256 gates are also about 30 ps slower (+149.1 ps to ``sym_data[194]``,
against +180.2 ps at worst in revision C). Repair made ``sym_valid_q`` an
SLVT ``SDFHx4`` in revision C and left it RVT in revision D. No fix was
tried, since the arc is within its budget.

Decision
--------

The first floorplan of revision D meets both grades with more setup slack
than revision C and no region far above the block's density, so it is
revision D's floorplan. Utilization (64.4% at the floorplan) and outline
are frozen in ``flow/revision_d.mk``. No RTL change is called for.
