F2: the unexpected list compare gets registers of its own
=========================================================

Cause
-----

An append's search reads one unexpected-list entry a cycle from the two list
SRAMs (``u_unexpected.u_uhdr_lo`` and ``u_uhdr_hi``) and compares it with the
append: source unless the append takes any source, and the 64 match bits that
the append does not ignore. The compare decides whether the entry is taken, and
with it the load enable of 113 ``found_*`` registers and the drain fields
(``dr_source``, ``dr_length``).

The compare read ``ap_match``, ``ap_ignore``, ``ap_source`` and ``ap_any``, the
command unit's registers of the append, which the match unit also reads for its
own compares and its bypass register. On run R5's placement the placer put
those registers, and with them the 64 XNOR gates and their reduction, beside
the match unit at the left of the core, 170 um from the list SRAM at the right.
The SRAM's read data crossed the core to the compare (two buffers, about 80 ps
at SS) and the result crossed it back to the search control (three buffers,
about 130 ps). The path had 101 ps of slack at R5's clock tree on placement
parasitics, and -46 ps after the global route's repair, which stalled on it
(``dr_source[7]``).

A first fix in the flow moved every cell that an SRAM's read data reaches
before a register, with register fields as its other inputs, to its SRAM before
legalisation. Tried on R5's scan-stitched database, it took placed setup from
+18.5 ps to -29.0 ps: the compare moved, but the command registers stayed,
and their wires to it grew to ten buffers. It was taken out again.

Fix
---

The command unit loads two more registers with the append, ``ap_list_care``
(the 80 bits that count: 16 source bits unless any, 64 match bits not ignored)
and ``ap_list_key`` (their values there), and the list compare reads only them:

    ((entry source, entry match) & care) ^ key == 0

is the same test as

    (ap_any | ap_source == entry source) & ((entry match ^ ap_match) & ~ap_ignore) == 0.

Nothing else reads the new registers, so the placer is free to put them and the
compare at the list SRAM. They differ from the existing registers in value, so
synthesis does not merge them. The change adds 145 flops after synthesis (22,792 against 22,647, 15 fewer than the 160 written; the cause was not looked into) and 436 cells.

Checks after the change
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL, all five passed: bench 13 of 13 items, goals 500 headers
       and 1000 beats per 1000 cycles, first write after 9 cycles; line and
       branch coverage 100%; mutants 29 of 30 caught (the survivor is the
       overflow bank 1 enable of the verification plan), control mutants 20 of
       20
   * - ``make bench-faults``
     - ``unlink_race`` PASS, ``write_back_overflow`` PASS
   * - global placement, runs R6 (without the change) and R7 (with it), same flow
     - setup WNS -77.5 ps, TNS -8,597 ps without; -7.1 ps, TNS -48.5 ps with
   * - placed, after repair
     - +19.5 ps without, +19.0 ps with; hold +13.7 ps in both

The pipeline model does not describe the compare's registers and was not run
again.
