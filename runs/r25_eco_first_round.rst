r25: first ECO round
====================

Run
---

``make eco-timing`` with the tap of run r24, read-back on the last gate's
A2 input: ``spare_g18_aoi0`` and ``spare_g18_inv0`` took
``u_csr._0155_`` (read data bit 3 of release 1.3) and drove
``resp_rdata_q[3]``'s D pin. Both modes were timed at SS and FF on
parasitics extracted from the spliced layout (``flow/eco_timing.tcl``).

Results
-------

.. code-block:: text

   func slow setup_ps 2.8 hold_ps 32.8
   func slow endpoint u_csr.resp_rdata_q\[3\]$_DFF_P_/D setup_ps 2.8 hold_ps 154.7
   func slow endpoint spare_g15_flop0/D setup_ps 146.1 hold_ps 133.0
   func fast endpoint spare_g15_flop0/D setup_ps 508.4 hold_ps 59.3
   shift slow setup_ps 2195.1 hold_ps -163.7

Every endpoint of the change was timed. Read data bit 3 lost 81 ps: the
slowest path into it runs from a matcher's ``lookup_valid_q`` through the
table read to the AO21's A2 pin, and the round added the AOI22, the
inverter and about 25 um of wire behind it. The base gives that endpoint
+83.5 ps by the same script.

The hold misses in shift were the script's: it read the shift constraints
before marking the tree as built, so the reset pins' budgets did not count
from the tree's mean arrival. The script now sets ``::clock_tree_built``
first, as ``flow/modes.tcl`` does.

Change for the next round
-------------------------

Through the AO21's three pins the base gives +245.4 ps (A1), +83.5 ps (A2)
and +263.8 ps (B). The read-back term therefore enters at B: the AOI22
takes the SRAM term ``u_csr._0154_`` with ``read_ok`` and the status bit,
and the inverter drives the AO21's B pin. ``resp_rdata_q[3]``'s D pin keeps
its net.
