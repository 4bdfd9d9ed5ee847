r14: first ECO round, new cells driving the symbol ports
========================================================

Run
---

The round as first written, before commit ``b485c56``: ``make eco-round
eco-final`` on release 1.1's final database (built from the frozen design
and equal to a build of ``5ff7e0b``), then ``signoff run
signoff/witherite_psm_eco.toml --only logic,timing``. In this version a
changed output took its new cone at the port itself, and the port buffer
that had driven the port went on driving a held net with the old output.

The cone search compared the two synthesized netlists and found 256 changed
cones, the 256 bits of ``sym_data``, and no register input. Synthesis had
mapped the mask in two forms: 155 bits as ``AND2(sym_valid, old bit)`` and
101 bits as ``NOR2(data register's QN, INV(sym_valid))``, with four shared
inverters for ``sym_valid``. The round copied 260 cells, repair added 4
buffers on ``sym_valid``'s net, and 101 port buffers were left driving
nothing.

Result
------

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 256 ports meet logic with no buffer or pad
         between: sym_data[0], sym_data[100], ...

The sign-off counted 264 cells added, none moved or removed, and 521 nets
rerouted.

Cause and fix
-------------

The sign-off wants a buffer between a port and the block's logic, and the
release 1.1 layout had one on every output (``output345`` to ``output600``
for ``sym_data``). Commit ``b485c56`` keeps every port buffer: a changed
output takes its new cone at the buffer's input, and the net that fed the
buffer carries the old output where the patch reads it. Run r15 is that
round.

Not run here: lock, design, bench, coverage, mutants, gate-level runs,
layout, decks and the own checks.
