Release 1.0
===========

Release 1.0 of ``witherite_psm`` is the block signed off in run r06 and
built again from a fresh clone in the release run r07.
The release commit is tagged ``v1.0``.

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
this note, and the tag ``v1.0`` is on the last of them.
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
