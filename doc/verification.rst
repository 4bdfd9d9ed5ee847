Verification
============

The design is verified against the specification and the interface note by
a self-checking top-level testbench, ``tb/witherite_psm_tb.sv``, written
from those documents and not from the RTL.
Every run compares every symbol word with the expected symbols that the
reference model in ``model/`` writes into ``tests/cases/``.
Frames are independent, so a run that discards or flushes frames restarts
its stimulus at a frame boundary of a case and expects exactly the frames
that the specification says survive.
The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it adds
     - Review finding
   * - ``test=workload``
     - 40 frames at k = 88 with the source always valid; prints the
       throughput, the lanes and the largest frame latency
     - DR-2
   * - ``test=half``
     - frames each followed by a 64-cycle gap, for power
     - DR-8
   * - ``test=idle``
     - enabled with no payload for 3,000 cycles, for power
     - DR-8
   * - ``test=rates``
     - all four rates in turn, RATE and level-1 tables reloaded while idle,
       random stalls
     - DR-1, DR-2
   * - ``test=stalls`` (seeds 1 and 2)
     - random stalls and bursts, all-zero, all-one and partial-frame cases
     - DR-1
   * - ``test=tables``
     - readback of every table, the register map, unmapped addresses,
       partial strobes, the staging register, accesses while busy
     -
   * - ``test=enable``
     - enable cleared with the payload stopped at several word positions,
       then a rate change and bit-exact frames; enable set again while
       frames drain
     - DR-6
   * - ``test=core_reset``
     - the core reset alone at random phases with accesses outstanding and
       offered as the pin falls, an access in the first cycle after, a reset
       with the payload stopped mid-frame, bursts of short resets
     - DR-3, DR-4, DR-5
   * - ``test=ctrl_reset``
     - the control reset alone at random phases with the data path running,
       accesses outstanding and in the first cycle after
     - DR-3, DR-4

Monitors in every run check the control port's protocol (one access at a
time, responses held and changed only when issued, no handshake while a
reset pin is low), that ``sym_data`` holds while ``sym_valid`` is low, that
frames come as 64 consecutive words in arrival order, and that no frame
sent without stalls takes more than 24 cycles.

Results
-------

The sign-off command's bench, gate-level, coverage and mutant checks gave
the figures in the README's table.
Coverage is 100% of lines and branches over all runs.

Of the mutants, four of the latest draw survive.
Each was looked at, and none changes what the ports show in a way that a
bench can test:

* ``u_gearbox.hold`` and ``u_sysbuf.word_abort_q`` stuck in their unit's
  clock-gate enable change only when the gate opens, which is power, not
  function.
* ``u_sign_pipe.busy`` stuck at 0 is hidden by the matchers' own busy
  outputs, which cover the same cycles.
* The first stage of the request synchronizer inverted
  (``u_csr.u_req_sync.meta_q``) inverts both stages alike, so every toggle
  edge is still seen once. It differs only in the edge that a reset leaves,
  which the tag rule already voids.

Known limits
------------

* A reset pin that falls within the setup and hold window of a ``ctrl_clk``
  edge can leave an AXI4-Lite handshake seen by the master and not by the
  slave, because the readies fall at once. The interface note asks for
  reset pins driven from flops.
* The macros' timing views are typical only, so every path through them
  is an estimate with a 10% derate.
