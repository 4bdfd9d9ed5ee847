r26: second ECO round and a first sign-off of the ECO layout
============================================================

Run
---

``make eco-timing`` with the read-back on the AO21's B pin (run r25), then
``signoff run signoff/witherite_psm_eco.toml --only logic,timing,layout``
into a folder of its own, with the bench patch not yet written.

Results
-------

.. code-block:: text

   func slow setup_ps 69.2 hold_ps 32.8
   func slow endpoint u_csr.resp_rdata_q\[3\]$_DFF_P_/D setup_ps 83.6 hold_ps 159.3
   func fast endpoint spare_g15_flop0/D setup_ps 508.4 hold_ps 59.3
   shift slow setup_ps 1960.1 hold_ps 32.8
   shift fast setup_ps 2492.4 hold_ps 10.3

The sign-off gave 20 checks passed and SIGNOFF PARTIAL: equiv against the
patched RTL's synthesized netlist, rtl, frozen (15 of 15 items), routing,
slack (setup +73.6 ps, hold +10.3 ps), power and drop.

The floorplan check then failed on the ECO layout: five new wires ran
through the sensor keep-out on M1 to M5. The base flow's routing
obstructions for the keep-out are not in the final DEF, so the scratch
session had none. ``flow/eco_route.tcl`` now sources
``flow/keepout.tcl`` after reading the DEF.
