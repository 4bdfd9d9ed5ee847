r01: first synthesis and placement of the full design
=====================================================

The full RTL (32 lanes, six macros) was synthesized at SS and placed on the
designed floorplan with scan flops, clock gates, 5% OCV, 10% on the macros
and 27 ps of uncertainty.

What it decided
---------------

* Size. Synthesis gave 23,243 cells and 5,507 flops, against the plan's
  22,100 cells. The requirements ask for about 50,000 placed cells, and 32
  lanes is already the largest value accepted, so LANES stays at 32 and the
  planned size was corrected in the specification. Nothing was added or cut
  to reach a size.
* Timing. Placed setup WNS at SS was +134.6 ps with ideal clocks, far
  inside the 5% (-44 ps) that the floorplan needed before it was built on,
  so no RTL path was changed for timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Instances
   * - global placement
     - +119.9
     - 0
     - 21,931
   * - scan stitch
     - +103.3
     - 0
     - 21,915
   * - repair
     - +126.4
     - 0
     - 21,917
   * - detailed placement
     - +134.6
     - 0
     - 21,917

The worst placed paths ran from the matchers' chunk registers and the
control registers' address into the control read data register
(``u_csr.resp_rdata_q``), about +95 ps in the next run.

Not checked in this run: hold (ideal clocks), routing and power.
