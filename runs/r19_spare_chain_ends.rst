r19: spare flops at the chains' ends, enables unknown to the timer
==================================================================

Run
---

The flow from the scan chains on and ``signoff run
signoff/witherite_psm.toml``, on the working tree of run r18 with two
changes: ``flow/scan_stitch.tcl`` puts the spare flops of each strip at the
end of its chain, and both modes' constraints had ``set_logic_dc`` on the
spare gates' enables. The second change was not kept.

Results
-------

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 36 endpoints are unconstrained:
         spare_g00_gate0/ENA, spare_g01_gate0/ENA, ...
   FAIL  gatesim      0 of 24 items passed
   SIGNOFF FAIL witherite_psm (not signed off): 26 passed; failed: gatesim,
   constrained, record

With the spares at the chains' ends no spare feeds a functional flop, and
equivalence decided every register. The spare flops were clocked in both
modes once their enables were unknown, but each enable then became a
clock-gating endpoint of its own, driven by a tie cell that launches
nothing: 36 unconstrained endpoints in each mode.

A trial in the timer alone (``sta``) showed the cause of r18's failure
directly: with the enable at constant 0 and the test enable at 1, the
gate's output read as the constant 0. An unknown on the gate's output
instead of its enable did not restore the clock.

What followed
-------------

The enables are tied high instead (run r20). The flops then load their
tied-low data in every cycle, and the timer's own handling of an enable
held at 1 applies, as for the tree's other gates in shift. The constraints
went back to what they were.
