r20: spare enables tied high, and the mask by sym_valid's register kept
=======================================================================

Run
---

Two layouts, each from synthesis to GDS at eight threads.

* With the spare enables tied high (commit ``aaa77dc``) and the plan's
  register rule still in the RTL: ``signoff run --only
  constrained,equiv,rtl,slack,clocks,exceptions,sdc,electrical`` passed all
  eight, with setup +71.4 ps and hold +9.6 ps. ``make flow-check`` found no
  unconstrained endpoint.
* With the mapper back on release 1.2's mask (commit ``6bbf873``): the
  whole sign-off, ``SIGNOFF PASS witherite_psm: 28 passed``, with setup
  +61.2 ps, hold +10.2 ps and 10.53 mW of standard-cell power (goal at
  most 11.14).

Why the mask came back
----------------------

Run r18's gate-level failure is not a layout fault. The locked bench checks
``sym_data`` against ``sym_valid`` at every ``clk`` edge from the first,
and the sign-off's gate-level runs start every flop at random. For any rule
that only loads the output registers, a start with ``sym_valid``'s register
at 0 and a nonzero word is sampled before any edge can clear it. A mask by
that same register is the only logic that holds the rule in every state; a
copy of the register would not, since a copy can start apart from it. So
the port logic of release 1.3 is release 1.2's, and every ``sym_data`` pin
is again driven through an AND gate with ``sym_valid``'s register, which
review finding R6-1 had hoped to remove.

The four-state check's ``sym_data`` item passed on both RTL forms, because
``sym_valid`` is unknown until the 3rd edge there.

Clock-to-output arcs
--------------------

``make handoff`` and ``scripts/port_arcs.py`` on the hand-off models, at
the smallest clock slew and load of each table:

.. list-table:: Slowest arcs at SS, ps
   :header-rows: 1

   * - Layout
     - ``sym_data``
     - ``sym_valid``
   * - release 1.1 (built from ``5ff7e0b``)
     - 344.5
     - 363.8
   * - release 1.2 (built from ``b28ea08``)
     - 369.0
     - 444.8
   * - r18's layout, registers loading zeros
     - 341.8
     - 355.4
   * - mask, stock repair
     - 378.3
     - 379.1

The slowest ``sym_data`` path runs from ``sym_valid``'s register (an SDFHx4,
output QN) through an INVx6 with 40 loads and a BUFx12f with 58 to the AND
gate and the port buffer, 306 ps from the register's clock pin in a plain
timer run. Repair left it alone because it met the 355 ps budget with room.
Run r21 gives repair a tighter budget on that port.
