r29: first release run, stopped on the ECO's sources
====================================================

Run
---

``make signoff SIGNOFF_FLAGS=--release`` on commit ``cfad94d`` in a fresh
clone of main without tags or ``build/``, beside the locked limits, with CI
on the same commit from another fresh clone.

Results
-------

.. code-block:: text

   SIGNOFF PASS witherite_psm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL witherite_psm-eco (not signed off): 17 passed; failed: design, bench, coverage, mutants,
     gatesim, size, equiv, rtl, macros, power, ir, goals, record
   error run: the design's bench: there is no file build/eco/src/tb/witherite_psm_tb.sv
   error run: files.synth: there is no file build/eco/flow/synth/witherite_psm.v

The base passed with the release bars, the lock and record checks among
them, after 46.5 minutes, and the ECO stage rebuilt the layout. The ECO's
sign-off then found neither the patched copy nor its synthesized netlist:
``make signoff`` built the ECO layout but no target on its way asked for
``eco-src`` and ``eco-synth``, which the working build had from earlier
runs. ``make signoff``, ``eco-signoff``, ``eco-signoff-run`` and the ECO's
own checks now depend on them, and the release run is repeated as r30.

CI on the same commit passed 12 of 12 steps in 20.3 minutes, over its
20-minute aim, with both hand-mutant steps in one lane. The ECO's hand
mutants moved to the flow's lane (``61d8769``), and CI on that commit
passed 12 of 12 in 14.7 minutes, beside the release run.
