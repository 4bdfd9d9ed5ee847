The table gives the stages between the handshake of a frame's last word and
the frame's first symbol word, at 32 lanes with the source always valid.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Unit
     - Cycles
   * - ingress register
     - ingress
     - 1
   * - insertion into the gearbox buffer
     - gearbox
     - 1
   * - allotment register, then the rest of the frame's allotments still
       ahead of the last word's bits (the backlog, under one allotment by
       the throttle)
     - gearbox
     - 2 to 3
   * - chunk register at the matcher (long wire, register to register)
     - matcher
     - 1
   * - SRAM read, field select and label register
     - matcher
     - 2
   * - systematic word register
     - systematic buffer
     - 1
   * - macro write and accumulator update
     - systematic buffer, parity encoder
     - 1
   * - syndromes into the hold register; solve on the held syndromes, with
       the first interleaved read
     - parity encoder, systematic buffer
     - 1
   * - mapper input register
     - mapper
     - 1
   * - level lookup and output register
     - mapper
     - 1
   * - total
     -
     - 12 to 13

The total is 13 cycles at k = 88 and 12 at the other rates, against the
limit of 24, which leaves 11 cycles for stages that closure may add.
The mapper starts a frame on the edge after the frame's last systematic
write (L = 1) and emits 64 words without a gap.

Slot overtaking rule
~~~~~~~~~~~~~~~~~~~~

The writer of frame f + 2 reuses frame f's slot.
Word w of frame f + 2 is written no earlier than 65 + w cycles after frame
f's last write, and word w of frame f is read L + pi^-1(w) cycles after it.
The transpose has pi^-1(w) - w at most 49, so L must stay below 16.
Sign row r is read at L + 32 + 2r and L + 33 + 2r and rewritten at 65 + 4r
or later, so it needs L below 32.
The syndrome hold register is read until L + 31 and reloaded at 65 or later,
so it needs L below 34.
With L = 1 no interlock is needed at any input rate, because a stalled
writer only falls further behind.
Assertions in the systematic buffer check the rule on the label rows, the
sign rows and the reader's restart.
These limits are those of the two-port buffers. The single-port banks of
derivative 1P are written or read in a cycle, never both, which holds only
at L = 1 exactly (specification, section "Bank schedule").
