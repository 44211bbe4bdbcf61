P1: first placement of the full RTL
===================================

Commit 64a70de, ``make place timing`` with 8 threads, ``WILDCARD_DEPTH`` 8. The
flow ran synthesis, floorplan, scan replacement, global placement, stitching by
location and detailed placement with repair at SS and FF loaded together.

.. image:: placed_p1.png
   :width: 100%

What the tools reported::

  cells 15774.0 um2, macros 15417.4 um2, core 311.040 x 194.400 um, utilisation 0.516
  macros: 12 legal
  supplies: connected
  chain 0: clk_core, 3311 flops, odd inversions to scan_out
  chain 7: clk_reg, 84 flops, even inversions to scan_out
  constraints: check_setup clean
  timing global placement: setup WNS -215.8 ps, TNS -243039.6 ps at ss; hold WNS -8.7 ps, TNS -2782.8 ps at ff
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 776 hold buffers.
  timing func: setup WNS -64.3 ps, TNS -1121.1 ps at ss; hold WNS 5.0 ps, TNS 0.0 ps at ff
  timing shift: setup WNS 5530.3 ps, TNS 0.0 ps at ss; hold WNS 5.0 ps, TNS 0.0 ps at ff
  stage global_place: 1451 s, peak memory 1803 MB
  stage detail_place: 1658 s, peak memory 3411 MB

Worst endpoints in ``clk_core`` (func, SS)::

  u_match.m2_way_older[2]/D          -64.3
  u_match.m2_way_older[4]/D          -54.7
  u_match.m2_way_before_wild[0]/D    -51.7
  u_match.m2_way_before_wild[3]/D    -46.1
  u_payload.fifo_data[1690]/D        -14.3

Diagnosis
---------

The worst paths are the M1 age compares. The path starts at the tag SRAM's
read data (240 ps with the derate), passes the way compare and a pending and
valid qualification, and ends in a 45-bit modular subtraction whose borrow
was mapped as a ripple of MAJ cells (eight in a row, about 230 ps). The
compare only needs bit 44 of the difference, which is the XOR of the two top
bits and the borrow of a 44-bit magnitude compare, so the fix is in the RTL:
write the age compare as a magnitude compare of the low 44 bits and let the
mapper build a tree. The write FIFO endpoints at -14 ps are the entry write
enables with fan-out to 329 bits.

Timing is 11 ps short of the -53 ps aim (about 5% of the period). Hold is met
at FF. The placed design also has slew violations on ``scan_out`` ports (up to
353 ps against 150 ps) and on a few tied SRAM data inputs with a long tie net;
both need buffering in the flow.

Not run: clock tree, routing, extraction, and every sign-off check after
``--early``.
