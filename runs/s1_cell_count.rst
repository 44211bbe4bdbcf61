S1: cell count and the wildcard depth
=====================================

The plan sizes the block at about 52,000 cells with ``WILDCARD_DEPTH`` 8, and
the depth is to be set within 4 to 12 to come nearest that count after the
first synthesis.

.. list-table::
   :header-rows: 1

   * - ``WILDCARD_DEPTH``
     - cells after synthesis
     - cell area (um2)
     - flops
     - run
   * - 8
     - 118,398
     - 15,492
     - 23,267
     - P1 synthesis, commit 64a70de
   * - 4
     - 114,402
     - 14,890
     - 22,186
     - S1, commit 64a70de

The depth is now 4, the nearest to the plan, and the block is still 2.2 times
the planned cell count. The depth changes capacity only, so it moves the count
by 4,000 cells. The rest comes from state that the plan did not count: the
write FIFO of 16 entries of 329 bits and its read multiplexer (rxm_payload,
about 31,000 cells), the 16 tracker slots of about 236 bits with their event
multiplexers (about 22,000 cells), the five 256-entry flag arrays of the
unexpected list (about 16,000 cells) and 1,024 valid bits with their set
multiplexers in rxm_match (about 34,000 cells with the wildcard list). No
function was cut or padded to move the count. The flop count is 23,267 against
about 13,000 in the plan.

The specification's cell limit, as locked, is 104,000 cells, which is twice the
requirement's figure of about 52,000; that entry is listed as pending.

Each unit's count is from a Yosys run of that unit alone with the project's
synthesis script (ASAP7 SS map); the total is from the whole block.
