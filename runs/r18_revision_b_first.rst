r18: first sign-off of layout revision B
========================================

Run
---

The flow from synthesis to GDS, then ``signoff run
signoff/witherite_psm.toml``, on the working tree over commit ``1f51575``
that became commits ``8732579`` to ``5c457a1``: the mapper's group
registers loaded zeros whenever ``sym_valid`` was about to fall (the plan's
port rule, no mask), and the new ``spares`` stage put 36 spare groups into
the layout after global placement. Each group's clock gate had its enable
tied low and its test enable on ``scan_en``, and the chains were stitched
by location with the spare flops wherever they fell.

The flow reached the GDS with setup +61.3 ps in its own final report, and
the floorplan check found the spare groups whole and every register within
reach. A first build had 8 spare cells legalized into the edge rows; the
stage now keeps eight more rows clear of the edge.

Failures
--------

::

   ERROR equiv        5 of 6 items passed
         error registers: 42 of 5684 registers' next states are undecided:
         spare_g01_flop0, spare_g01_flop1, spare_g02_flop0, ...
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 45 endpoints are unconstrained:
         g_matcher[0].u_matcher.g_entry[44].level1_q[1]$_DFF_P_/SI, ...
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed3: BENCH FAIL cycle 0:
         sym_data 0x88cd...0e5e while sym_valid was low
   SIGNOFF FAIL witherite_psm (not signed off): 25 passed; failed: gatesim,
   equiv, constrained, record

Diagnosis
---------

* Equivalence. Every undecided spare flop was one whose output fed the scan
  input of a functional flop; those that fed another spare or a scan output
  were decided. The spare flops are registers that the RTL lacks.
* Constrained. The endpoints were the scan inputs fed by spare flops, and
  three scan outputs. The timer evaluates the clock gate with its enable at
  constant 0 and gives its output the constant 0 even with the test enable
  held at 1 in shift, so the spare flops had no clock in either mode.
* Gate-level runs. From a random state, ``sym_valid``'s register can start
  low beside a nonzero word in the output registers. The locked bench
  checks the port from the first edge, and no register that loads zeros can
  clear that state before it is sampled. Seeds 1 and 3 failed every run;
  the Verilator runs of ``bench``, which start from zeros, passed.

What followed
-------------

Run r19 moved the spare flops to the ends of the chains, and took the
spare enables as unknown in the constraints. The gate-level failure was
left for run r20, since it needed a change of RTL.
