r33: revision C rebuilt, own checks, hand-off and abstract
==========================================================

Run
---

The build folder of run r32 went with the machine that ran it, so commit
``bd3c87d`` (r32's commit with the four-state check's new bad input and
documents) was built again from synthesis with 8 threads. Then, on that
build: ``make own-checks`` and ``make own-checks-bad`` with ``GRADE=1125``
and ``GRADE=1250``, ``make handoff``, ``make handoff-check-bad``, ``make
compare-abstract`` and ``make compare-abstract-bad`` against release 1.4
built from ``af74f91`` in ``build/ref/``, and ``make spare-figures`` at
both grades. The sign-off command did not run in r33.

Results
-------

The final DEF is r32's (sha256 ``d0d4ba3fbe4f9b8e...``), so every figure
of r32's sign-off stands for this build.

.. code-block:: text

   own checks passed                                   (GRADE=1125 and GRADE=1250)
   power_full_mw: PASS 10.491 mW of standard cells at full load (at most 11.12 mW)
   power_full_mw: PASS 11.644 mW of standard cells at full load (at most 12.356 mW)
   power_ratios: PASS idle 6.2%, half 57.4% of 10.491 mW at full load
   power_ratios: PASS idle 6.2%, half 57.4% of 11.644 mW at full load
   scan_flush: PASS 16 chains, 5696 flops, 129 to 372 long, 2816 of 2816 shifted bits as expected
   x_check: PASS 9 control outputs, sym_data and the enables of 6 macros and a STATUS read on the
     netlist and the rtl, 0 faults, over 636 clk cycles from power-up with idle inputs
   clock_gated_share: PASS 98.9% of 5704 flops behind clock gates (at least 90%)
   slvt_share: PASS 2.0% of 22966 standard cells SLVT (at most 25%, fill, tap and decap left out)
   clock_trees: PASS largest insertion at SS 230.2 ps (at most 300), skew 23.6 ps on clk and 3.8 ps on ctrl_clk
   handoff: PASS 13 checks passed, 0 failed
   ok    SS: sym_data[32] 361.9 ps, budget 418.0 ps at a period of 800 ps
   ok    SS: s_axis_tready 348.1 ps, budget 373.0 ps at a period of 800 ps
   ok    FF: sym_data[37] 212.1 ps, budget 418.0 ps at a period of 800 ps
   ok    FF: s_axis_tready 192.6 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts: PASS macro witherite_psm, size 127.332 BY 102.06, 541 pins with 578 shapes
     equal in both, and every metal and via obstruction of the first abstract kept (15 and 15
     obstruction shapes)

.. list-table:: Power by kind at full load, own check (mW)
   :header-rows: 1

   * - Kind
     - 1.125 GHz
     - 1.25 GHz
   * - flops (5,704)
     - 4.940
     - 5.483
   * - combinational (16,587)
     - 2.926
     - 3.247
   * - clock buffers (280)
     - 2.104
     - 2.336
   * - clock gates (395)
     - 0.522
     - 0.578
   * - all standard cells; without the spares
     - 10.491; 10.467
     - 11.644; 11.618

Bad inputs, each failing as required:

.. code-block:: text

   check_handoff fails on slow_model:        FAIL lib_FF: clock to output up to 817.7 ps against 817.7 ps at SS
   check_handoff fails on missing_pin:       FAIL lef: pins 538, ports 539; differ at ['scan_out[15]']
   check_handoff fails on period_swapped:    FAIL sdc_func_1250: periods clk 888.8890, ctrl_clk 1777.7780, not 800 and 1600 ps
   check_handoff fails on power_row_missing: FAIL power: no row for the grade at 800 ps
   port_arcs fails on s_axis_tready 400 ps late: FAIL  SS: s_axis_tready 748.1 ps, budget 373.0 ps at a period of 800 ps
   compare_abstracts fails on pin-moved:     pin clk: shapes differ
   compare_abstracts fails on obstruction-cut: obstruction on M5: 12995.5039 um2 ... free in the second

.. code-block:: text

   own-checks-bad, both grades (1.125 GHz figures; 1.25 GHz where they differ)
   scan_flush:        FAIL 16 chains, 5696 flops, 129 to 372 long, 2655 of 2816 shifted bits as expected
   x_check:           FAIL ... 1 faults (s_axil_bvalid without its driver)
   x_check_sym_data:  FAIL ... 1 faults (sym_data unmasked)
   x_check_status:    netlist: STATUS read data 0x0000000X, response 00
   clock_gated_share: FAIL 0.0% of 5704 flops behind clock gates (at least 90%)
   slvt_share:        FAIL 100.0% of 22966 standard cells SLVT (at most 25%, fill, tap and decap left out)
   keepout_routes:    floorplan check: FAIL  keep-out holds no signal wire on M1 to M5 (1 found, of 497467 wires)
   clock_trees:       FAIL largest insertion at SS 2411.7 ps (at most 300), the placed layout without a tree
   power_ratios:      power_idle_ratio: FAIL 100.0% of full load (at most 15%)
   power_full:        power_full_mw: FAIL 13.132 mW (at most 11.12 mW); 14.574 mW (at most 12.356 mW)
   power_breakdown:   FAIL 1 cells of the netlist have no power row
   every own check fails on its bad input

The new bad input of the four-state check leaves the D pin of
``strobe_error_q``'s flop open, and the check failed on it at both grades
with the ``STATUS`` read unknown.

Nothing failed.
