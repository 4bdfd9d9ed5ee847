r36: revision C rebuilt from its own settings file
==================================================

Run
---

The flow from synthesis to GDS for revision C (``make final``, 8 threads,
119 s) on commit ``1f8e984``. The commit moves revision C's outline,
utilization, pins, macro plan and placement density from ``flow/config.mk``
into ``flow/revision_c.mk``, gives the pin, macro and spare scripts revision
D's cases, moves the synthesized netlist to a folder that both revisions
read, and corrects the comment on ``strobe_error_q``. Then ``make
revision-c-def`` and ``make revision-c-def-bad``.

Results
-------

Synthesis ran again, since the CSR file changed, and every later stage ran
again, since their settings files changed.

.. code-block:: text

   PASS  build/flow/final/witherite_psm.def equals release 2.0's final DEF (sha256 d0d4ba3fbe4f9b8e...)
   same_def fails on a changed DEF:
   FAIL  build/tests/revision_c_changed.def differs from release 2.0's final DEF (sha256 7b81988da28074a9..., not d0d4ba3fbe4f9b8e...)

The final DEF is release 2.0's byte for byte, so the comment changed no
logic and the revision D cases of the scripts leave revision C's layout as
it was. The global route reads as in release 2.0:

.. code-block:: text

   [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 229068 um
