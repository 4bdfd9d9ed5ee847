r21: a tighter symbol-port budget for repair
============================================

Run
---

Two trial layouts in a build folder of their own (``make
FLOW_BUILD=build/flow_arcs final``), each followed by ``make handoff`` into
another folder and ``scripts/port_arcs.py``. ``flow/modes.tcl``, which sets
the constraints for repair after the tree and before global routing, added
``SYMBOL_PORT_MARGIN`` to the symbol port's output budget. The sign-off and
the hand-off models keep the constraints' 355 ps.

Results
-------

.. list-table:: Slowest arcs at SS and FF, ps, and the flow's final setup slack
   :header-rows: 1

   * - Margin
     - ``sym_data`` SS
     - ``sym_valid`` SS
     - ``sym_data`` FF
     - ``sym_valid`` FF
     - Setup (flow)
   * - 0 (run r20)
     - 378.3
     - 379.1
     - 205.6
     - 209.4
     - +56.6 ps
   * - 40 ps
     - 372.7
     - 354.8
     - 202.7
     - 201.8
     - +70.5 ps
   * - 80 ps
     - 374.2
     - 355.0
     - 204.1
     - 202.8
     - +65.4 ps

Repair rebuffers ``sym_valid``'s fanout and separates its own port, which
takes ``sym_valid`` below release 1.1's 363.8 ps. The ``sym_data`` arc
keeps the register, two buffer levels, the AND gate and the port buffer
whatever the margin, and 80 ps bought nothing over 40. The flow keeps 40 ps
(commit ``1c45870``).

``sym_data``'s slowest arc stays 3.7 ps over release 1.2's and 28 ps over
release 1.1's. Three layouts tried it (stock repair, and the two margins),
and the only form that removes the mask fails the locked bench (run r18),
so it stays an open item with this figure.
