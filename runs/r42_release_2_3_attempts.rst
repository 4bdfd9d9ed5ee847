r42: release 2.3, first sign-off attempts on the mended RTL
===========================================================

Runs
----

Three runs on the build in the working tree, 8 threads:

* ``make signoff SIGNOFF_FLAGS=--record`` on commit ``d0a012a`` with the
  bench of ``590bba5`` (fourteen runs), stopped after revision C at
  1.125 GHz.
* The same on commit ``fe789c9``, stopped after revision C at 1.125 GHz
  to start the run from a clean clone (r43) in the time left.
* ``signoff run ... --release --record``, tried once in the clean clone
  before r43, which the sign-off refused.

Before them, the three revisions were built from the mended RTL on 4
threads each (every flow took 5 to 6 minutes), and the sign-off's timing
groups passed in all six configurations.

What failed
-----------

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 49 s
           error run: the bench does not build: %Error-UNSUPPORTED: ... Unsupported: [*] boolean abbrev expression
   FAIL  design       10 of 12 items passed, 58 s
           error ports: the RTL does not elaborate: %Error-UNSUPPORTED: rtl/witherite_psm.sv:422:48: ...
           fail bench/runs: 14 runs (at most 12)
   FAIL  slack        42 of 45 items passed, 217 s
           fail removal/shift/SS: -0.044441 ns (at least 0), ctrl_rst_n to u_ctrl_reset_core_sync.stage_q$_DFF_PN0_/RESETN
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

* The new assertion on the core's view of the control reset used a
  consecutive repetition, which the sign-off's bench build does not
  elaborate. It became one property with ``$past`` over three edges; with
  the hold taken out of the RTL it fires in the ``ctrl_reset`` run.
* The two new bench runs took the bench to fourteen runs, two over the
  sign-off's limit. Their rounds moved into the ``core_reset`` and
  ``ctrl_reset`` runs, after the earlier stimulus; all twelve runs take
  32.5 s together (two-port) and 29.1 s (1P).
* With the reset pins bounded at 100 ps, the flow could not also give the
  catch flops' removal check in shift the delay that a pin changing at the
  clock edge needs, up to 51.6 ps short at FF on the crossing
  synchronizers (``u_ctrl_reset_core_sync``) and 20.4 ps on the others.
  The tester changes every pin 2 ns into the cycle, so the reset pins'
  minimum input delay in shift became 2 ns, and removal in shift then
  passed in all six configurations.
* ``--release`` and ``--record`` cannot be combined, and a release run
  compares its figures with a record written by another run.

What passed
-----------

In the second run, revision C at 1.125 GHz gave SIGNOFF PASS (28 checks)
and its own checks and their bad inputs passed, on a layout built at 4
threads; the run was stopped there. Its figures were not kept.

Time
----

A whole sign-off of the three revisions takes about two hours on this
machine (13 minutes for a configuration's sign-off and 7 to 10 for its
own checks), against 79 minutes for run r40. Only one whole run fitted
before the release: r43 records from a clean clone, and no run applied the
release bars.
