r27: third ECO round, the keep-out held
=======================================

Run
---

``make eco-timing`` with the keep-out's obstructions in the scratch session
(run r26), then ``make eco-check-floorplan`` and ``make eco-masks``.

Results
-------

.. code-block:: text

   25 nets spliced, 3 of them tapped, new wiring on M1 to M5 and V1 to V4 only
   func slow setup_ps 69.2 hold_ps 32.8
   func fast setup_ps 308.0 hold_ps 10.3
   func slow endpoint spare_g15_flop0/D setup_ps 142.0 hold_ps 134.5
   func fast endpoint spare_g15_flop0/D setup_ps 506.6 hold_ps 60.0
   func slow endpoint u_csr.resp_rdata_q\[3\]$_DFF_P_/D setup_ps 83.6 hold_ps 159.3
   func fast endpoint u_csr.resp_rdata_q\[3\]$_DFF_P_/D setup_ps 448.5 hold_ps 78.3
   shift fast endpoint spare_g15_flop1/SI setup_ps 4907.3 hold_ps 31.7

.. list-table:: The round against the base, by the same script
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO
   * - Setup, func, SS
     - +70.5 ps
     - +69.2 ps
   * - Hold, func, FF
     - +10.3 ps
     - +10.3 ps
   * - Read data bit 3, setup at SS
     - +83.5 ps
     - +83.6 ps

Every net that gains pins keeps all of its old wiring. The tie nets and
``u_csr._0154_`` lose only the branches to their moved pins. The floorplan
check passed with the change's list: 11 spare cells in use, 33 of 35 groups
whole, and after the change the farthest ``clk`` register lies 31.27 um
from a whole group (104 registers beyond 25 um), the ``ctrl_clk`` ones
13.96 um. The GDS comparison found M2 to M5 and V1 to V4 changed and every
other layer, M1 and V5 up among them, unchanged.

Nothing failed in this round. The hold repair that the plan allowed for was
not needed: the flop's D has +60.0 ps of hold at FF.
