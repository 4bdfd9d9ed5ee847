r24: routing a branch on nets that reach V5 and above
=====================================================

Run
---

Four scratch sessions of the router on release 1.3's final DEF, with the
change's edits applied and every net off the change list held as special
wiring (``flow/eco_route.tcl`` and ``scripts/eco_splice.py`` as then
written, at 5a86e26 with the stage uncommitted). Three of the 25 changed
nets reach V5 or above: ``_2261_`` (``cmd_wdata_q[3]``'s QN, M6),
``net1365`` (the core reset, M7) and ``u_csr._0029_``
(``cmd_wstrb_full_q``'s QN, M7). The splice compares each changed net's
wiring with the base's, layer by layer, and fails on new wiring above M5 or
on lost wiring there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Signal layers M2 to M5
     - The 22 nets on M5 and below kept all their wiring and gained only their
       branches. The three high nets were routed again in full on M4 and M5:
       they kept 2 to 5% of their old wiring and lost every shape on M6, M7,
       V5 and V6.
   * - M2 to M7
     - Every net kept its wiring, but ten nets gained new shapes on M6 and V5.
       A global-route layer adjustment of 1.0 on M6 and M7 changed nothing,
       since the router did not route by the guides.
   * - M2 to M7, obstructions on V5 to M7 outside the changed nets' own shapes
     - 37,947 markers between the obstructions and held wiring of other nets,
       and the three high nets again routed afresh.
   * - M6 and M7 tracks taken out of the DEF
     - The router stopped (ODB-0139, no track structure for M6); with one
       track left outside the core, it again routed the three nets afresh.

What was kept
-------------

The router keeps a net's wiring only when every shape lies on the layers
that it may route. A net that reaches V5 or above is therefore held whole,
like the nets off the list, and its new pins go to a temporary net that ends
on a pin placed over a 120 nm stretch of its own M2 to M5 wire, the stretch
nearest those pins (``eco_tap`` in the edits). The held net's shapes within
60 nm of that pin are left out of the scratch session, and the splice adds
the temporary net's pins and wiring to the base's wiring of the net.

The router then reports seven Min Area markers on the three held nets' cut
wiring and on nothing else. They are listed, not counted
(``tools/check_route.py --held``), because the spliced DEF keeps those
nets' wiring whole; the sign-off's routing and DRC checks read that DEF.
