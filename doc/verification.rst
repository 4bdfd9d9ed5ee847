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
   * - ``test=disable``
     - enable cleared with the source always valid, so that the last word
       taken is each word position of a frame in turn, at k = 88 and
       k = 112, including the first and second word after an enable and a
       frame whose last allotments are still in the gearbox; after each,
       two bit-exact frames from a frame boundary; enable set again while
       frames drain after a partial, a whole and a just-started frame
     - DR-6
   * - ``test=core_reset``
     - the core reset alone at random phases with accesses outstanding and
       offered as the pin falls, some a tenth to a half of a ``clk`` cycle
       before the ``ctrl_clk`` edge that takes them, an access in the first
       cycle after, a reset with the payload stopped mid-frame, bursts of
       short resets and pulses shorter than a cycle; an odd and an even
       count of accesses after a reset of both domains, the last one setting
       ``CTRL.enable``, then the core reset alone in mid-traffic and idle:
       ``CTRL`` and ``RATE`` read their reset values and no payload word is
       taken afterwards
     - DR-3, DR-4, DR-5
   * - ``test=ctrl_reset``
     - the control reset alone at random phases with the data path running,
       accesses outstanding, offered shortly before the edge that takes
       them and in the first cycle after; an odd and an even count of
       accesses ending with ``CTRL.enable`` set, then the control reset
       alone: frames stay bit-exact and ``CTRL`` still reads 1; a write of
       ``RATE`` that meets the last frame draining and ends with SLVERR just
       before the control reset, after which ``RATE`` must keep its value
     - DR-3, DR-4
   * - ``test=drain``
     - enable cleared just after the last word of one or two whole frames
       at every rate, with the source always valid, then ``STATUS`` reads
       and idle-only writes of the values already held, back to back from
       0 to 40 cycles after the disable write until one completes with OKAY
     - DR-6

Monitors in every run check the control port's protocol (one access at a
time, responses held and changed only when issued), that ``sym_data``
holds while ``sym_valid`` is low, that frames come as 64 consecutive words
in arrival order, and that no frame sent without stalls takes more than 24
cycles.
Once a read of ``STATUS`` returns idle, or an idle-only access completes
with OKAY, the last write of ``CTRL.enable`` must have been 0, no frame may
still be due, and no symbol word may leave until the source has completed a
new frame.

Further monitors check the reset order of the interface note, section
"Resets", in every run:

* Each ready may change only at the time of a rising edge of its own clock
  (``clk`` for ``s_axis_tready``, ``ctrl_clk`` for the AXI4-Lite readies),
  also when a reset pin falls.
* The readies are low after the 3rd edge once a pin falls and stay low until
  the 6th edge after it rises, the AXI4-Lite readies for both pins.
  A handshake up to the 3rd edge is allowed.
* After ``rst_n`` falls, frames in flight go on leaving without a gap up to
  the 10th ``clk`` edge, ``sym_valid`` is low from the 11th, and a payload
  word taken after the fall never leads to a frame.
* An access outstanding when ``rst_n`` falls, or accepted by the 3rd
  ``ctrl_clk`` edge, has its own response only if that is issued by the 4th
  edge, and SLVERR (read data 0) otherwise.
  The slave has no response valid and its response fields at 0 after the
  4th edge of a control reset.
* Every access whose handshake the master saw gets its response, unless a
  control reset abandons it, and no response comes without an accepted
  access. A master that waits more than 400 ``ctrl_clk`` cycles fails the
  run.

The power-up reset holds both pins low together for nine ``ctrl_clk``
cycles with both clocks running.

The note gives the fall and the return of the readies as limits, and the
bench checks them as limits: a ready may fall before the 3rd edge, and may
return after the 6th as long as it is back within 100 ``ctrl_clk`` cycles.
The core's reset at the 11th ``clk`` edge and the slave's at the 4th
``ctrl_clk`` edge are exact, and are checked from both sides.
The note gives the 5th ``ctrl_clk`` edge for the SLVERR of an access that a
core reset meets, but the bench only requires that it comes, so a late
SLVERR would pass.

Results
-------

The sign-off command's bench, gate-level, coverage and mutant checks gave
the figures in the README's table.
Coverage is 100% of lines and branches over all runs.

Of the mutants, five of the latest draw (run r05) survive.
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
* The back end's busy term tied to the mapper alone (``sysbuf_busy |
  parity_busy`` stuck at 0 in ``u_csr.back_busy``) lets ``STATUS.idle``
  rise while a frame waits for its parity. The drain run and the idle
  watch were written for it, and no access reaches those cycles, as the
  next paragraph explains. With ``ctrl_clk`` as fast as ``clk``, outside
  the specification, a copy of the bench caught it.

The drain run cannot place an access between the end of a frame's lookups
and its first symbol word.
With ``ctrl_clk`` at half the rate of ``clk``, the earliest access after
the disable write, a read queued behind it, reaches the core about 17
``clk`` cycles after the frame's last word is accepted, and the first symbol
word leaves 12 or 13 cycles after that word.
A slice that reported idle only in those cycles would pass every run.

Known limits
------------

* The macros' timing views are typical only, so every path through them
  is an estimate with a 10% derate.
* In the four-state simulator the register-file model's checks for unknown
  enables fire in the first ten ``clk`` edges of power-up, before the core
  reset acts at the 11th edge. The macros' contents are not defined at
  power-up in any case, and the Verilator runs that the sign-off command
  judges start from known values.
* A core reset after a short ``rst_n`` pulse lasts a single cycle. The
  register block's held-response assertion fired on it in the four-state
  simulator until the assertion sampled the reset in its antecedent.
