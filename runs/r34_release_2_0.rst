r34: release run of 2.0 from a fresh clone
==========================================

Run
---

Commit ``57e38f0`` cloned without tags into a fresh folder beside the
specification's locked files, with an empty build folder, then, with 8
threads:

* ``make signoff SIGNOFF_FLAGS=--release`` (37.4 minutes), which built the
  layout from synthesis at 800 ps and signed it off at both grades with the
  release bars, under which nothing may be open;
* ``make handoff`` (63 s);
* ``make compare-abstract ABSTRACT_REF=af74f91`` (166 s, release 1.4 built
  from its commit) and ``make compare-abstract-bad``.

A first attempt on ``1a44dc0`` ran in a clone outside the reach of the
locked files, where the sign-off's lock check was not applicable; it was
stopped during the 1.25 GHz sign-off, and the clone was made again in the
right place. CI ran beside the release run in a clone of its own, with an
empty home folder.

Results
-------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed
   every own check fails on its bad input
   SIGNOFF PASS witherite_psm-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed
   every own check fails on its bad input
   0 faults                                               (make check-floorplan-final)
   macro_power: PASS 6 macros analysed at their grade's power or above
   macro_power: FAIL a macro is analysed below its grade's power     (its bad input)
   every sign-off step passed at both grades
   handoff: PASS 13 checks passed, 0 failed
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes
     equal in both, and every metal and via obstruction of the first abstract kept (15 and 15
     obstruction shapes)
   CI: 9 passed, 0 failed, 8.7 min in all

The final DEF is run r32's (sha256 ``d0d4ba3fbe4f9b8e...``), and the
record check compared every recorded figure with ``runs/signoff.csv``: 22
of 22 at 1.125 GHz and 23 of 23 at 1.25 GHz. The abstract, netlist, both
Liberty models, both functional SDC files and the power notes equal those
of run r33 byte for byte; the SPEF files differ in their date line only,
and the GDS files in their BGNLIB and BGNSTR date stamps only (4,072,591
records, equal with the dates set aside).

.. list-table:: The one GDS at its two grades
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Setup at SS, TT, FF (``func``)
     - +167.7, +284.3, +327.0 ps
     - +78.9, +195.4, +238.1 ps
   * - Hold at SS, TT, FF; shift setup at SS
     - +25.8, +15.7, +7.7; +2,016.2 ps
     - the same
   * - Standard-cell power, sign-off (goal)
     - 10.516 mW (11.14)
     - 11.671 mW (12.38)
   * - Static drop, ``VDD``; ``VSS``
     - 0.78% (5.48 mV); 0.74% (5.20 mV)
     - 0.87% (6.08 mV); 0.82% (5.77 mV)
   * - Each SRAM in the drop analysis, 256x64; 128x64
     - 4.895 to 4.959; 6.218 and 8.445 mW
     - 5.221 to 5.292; 6.623 and 9.095 mW (floors 2.0 and 2.67)
   * - Throughput; frame latency
     - 36 per ns, ratio 1.000; 13 cycles
     - 40 per ns, ratio 1.000 of 1.25 x 32; 13 cycles
   * - Wire length; vias
     - 180,293 um; 246,954
     - the same
   * - Slowest hand-off arcs at SS: ``sym_data``, ``s_axis_tready``
     - 361.9, 348.1 ps (budgets 506.9, 461.9)
     - 361.9, 348.1 ps (budgets 418.0, 373.0)

Nothing failed. Nothing is pending.

Report excerpts
---------------

The 1.125 GHz configuration's report, check by check:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  macros       11 of 11 items passed, 56 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    6 of 6 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  corners      11 of 11 items passed, 231 s
   PASS  slack        45 of 45 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 259 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  bench        16 of 16 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  drc          3 of 3 items passed, 467 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  sdc          21 of 21 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  power        4 of 4 items passed, 565 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 647 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.25 GHz configuration's report passes the same checks, with lock 2 of
2 (its locked files and pending rows; no locked limits file carries its
name, so that item does not arise), and its goals and record:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 79 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  goals        9 of 9 items passed, 0 s
     period_ns pass 0.8 (at most 0.8)
     period_ctrl_clk_ns pass 1.6 (at most 1.6)
     throughput_ratio_1250 pass 1 (at least 0.995)
     std_cell_power_mw pass 11.671 (at most 12.38)
     bench_frame_latency_cycles pass 13 (at most 24)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS witherite_psm-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     drop/VDD 0.86857 % (at most 3), 6.08 mV at clkbuf_0_g_matcher_2__u_matcher_u_ram__001_ (61.776, 99.09)
     drop/VSS 0.82443 % (at most 3), 5.77 mV at u_sysbuf.u_label_buffer.u_write_gate.u_icg (108.351, 42.12)
