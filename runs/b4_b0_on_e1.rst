B4: B0's ECO with new cells and a whole reroute, on run E1's final database
===========================================================================

Run E1 (record :doc:`e1_a0_eco_new_cells`) mended A0's last slew pins with a
repeater on the SRAM clock tap wire of ``u_match.u_tag1`` and 42 buffers, and
routed the block again. B4 is B0's stage on E1's final database, by
``make``, with the changes of commits 886958e and 1c907c9: placement
estimates for the nets that the repair adds (trial B3 read them with wire-load
models), the flavour swaps ahead of new cells, setup repair in B0 as in A0,
and a second slew pass after hold repair.

What was run
------------

In the checkout at commit 1c907c9, in the build folder of run E1::

  make b0 ECO_ADD_CELLS=1 ECO_REROUTE=all THREADS=8

The clock tree, the SRAMs and every register and clock gate are frozen: the
stage holds the clock buffers and nets with dont_touch and fails if any frozen
cell changes.

The repair, on the flow's extraction
------------------------------------

Excerpts of the repair session's log (B0's flow constraints: 10 ps of hold
uncertainty, 110 ps of data transition)::

  timing routed, extracted: setup WNS 14.8 ps, TNS 0.0 ps at ss; hold WNS 1.0 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 2411 slew and 0 capacitance violations
  frozen: 25381 SRAMs, registers and clock gates; held: 6135 clock buffers, 7982 clock nets
  hold endpoints from input ports short of 11 ps: 16
  eco state: setup WNS 14.8 ps, 24 hold endpoints short of their margin, 2411 slew, 0 capacitance
  eco flavours: 696 slew drivers or their drivers to SLVT
  eco flavours: 99 slew drivers or their drivers to SLVT
  eco flavours: 0 cells on setup paths to SLVT
  eco flavours: 26 hold endpoints short, 31 cells on their paths to a slower flavour
  timing flavours swapped: setup WNS -2334.1 ps, TNS -13992.3 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  timing parasitics read again: setup WNS 14.8 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  [INFO RSZ-0034] Found 1389 slew violations.
  [INFO RSZ-0039] Resized 137 instances.
  [INFO RSZ-0038] Inserted 1902 buffers in 1283 nets.
  timing slew repaired: setup WNS 10.8 ps, TNS 0.0 ps at ss; hold WNS -2.2 ps, TNS -5.6 ps at ff
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 11 hold buffers.
  hold endpoints given delay cells: 2, 0 left for want of setup slack
  [INFO RSZ-0034] Found 68 slew violations.
  timing repaired: setup WNS 10.8 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  eco state: setup WNS 10.8 ps, 0 hold endpoints short of their margin, 46 slew, 0 capacitance
  eco cells: 1915 added, 74 resized, 775 flavour swaps, 63 moved, 0 removed
  eco nets: 3475 to route again
  eco nets: every other wire taken off as well (137866 nets), 8994 untouched clock nets keep theirs
  stage eco_repair: 427 s, peak memory 6148 MB

The reading of -2334.1 ps after the swaps is not the design's: the swaps go
through the database and leave the parasitics of their nets stale until they
are read again, which gives +14.8 ps. The setup and hold swaps of that window
were decided on the stale reading (0 setup swaps; 31 hold swaps, each where
the stale setup slack through the cell was at least 24 ps). This is listed as
a weakness of the stage.

The clock nets whose wires were kept are 8,994, not the 7,982 held: the walk
that lists them follows every buffer and inverter below a clock net, and it
ran after the repair. Which 1,012 nets it reached beyond the held ones was not
read; they kept wires that the repair had not touched.

The whole reroute, extracted
----------------------------

Excerpts of the routing session's log::

  [INFO DRT-0267] cpu time = 09:41:59, elapsed time = 01:17:43, memory = 41238.81 (MB), peak = 46025.54 (MB)
  routed: every net
  drc violations: 0
  timing repaired, extracted: setup WNS 14.1 ps, TNS 0.0 ps at ss; hold WNS -0.2 ps, TNS -0.2 ps at ff
  electrical repaired, extracted: 82 slew and 0 capacitance violations
  hold after the repair:     -0.2 ps hold,    775.5 ps setup, u_match.m2_length[10]$_DFFE_PP_ to res_length[10]$_DFFE_PP_/D
  cells 149266, area 21609.7 um2, SLVT 6914 (4.6%)
  stage eco: 5388 s, peak memory 46025 MB

The final stage filled the block (645,286 fill cells) in 187 s.

Against B3 on the same kind of reroute, setup went from -23.8 to +14.1 ps and
the slew misses from 288 to 82 (all corners, B0's 110 ps): the repair now
reads its new nets from placement. What is left comes from the reroute
itself. The repair left 46 misses on its estimate and the route 82, the worst
133.6 ps (``_137579_/A``), then ``sram_clock_buffer_4/A`` at 127.5 ps, a held
clock net whose wire was kept; the rest are data nets at 110 to 127 ps whose
wires the reroute drew longer than the estimate, among them the output ports
``evt_data[14]`` and ``evt_data[24]`` (114.7 ps), scan-enable branches to
clock gates (111.1 ps) and scan inputs of frozen registers. Hold missed by
0.2 ps on one register path with 775.5 ps of setup slack. A second ECO round
on B4's routed database would start from these 82 pins and this endpoint, and
costs another whole reroute (87 to 90 minutes with the machine to itself).

Sign-off
--------

``make signoff-b0 SIGNOFF_ARGS=--record THREADS=8`` ran twice beside E1's
sign-off run and neither ended. The first was stopped by mistake together with
a views job that shared its process group; the second was killed by the
kernel when the machine ran out of memory (the B0 run had the higher
out-of-memory score, so that A0's run would go on). After each, the
command's share check ran (``make check-eco``)::

  note  start 147351 cells, ECO 149266 cells
  note  from the databases: 1915 added, 0 removed, 912 resized, 0 moved
  ok    frozen registers, clock gates and SRAMs changed: 0
  ok    changed cells 1.92% of the start's 147351 cells (2827), at most 5%
  ok    hold buffers 6.32% of cell area (13644 buffers, 1365.9 um2), under 8%

Then ``signoff run signoff/rxm_b0.toml --only slack,electrical,clocks`` with
its own output folder (SIGNOFF PARTIAL at best, not a sign-off):

- slack: 34 of 36 items; setup met (+14.5 ps at SS, ``u_payload.aw_entry[4]``
  to ``u_payload.slot_owed[8][3]``); hold missed by 0.2 ps at FF in both
  modes on ``u_match.m2_length[10]`` to ``res_length[10]``, 1 of 49,667
  endpoints.
- electrical: 7 of 13 items; 80 pins over 110 ps at SS (worst ``_137579_/A``
  133.6 ps, then ``sram_clock_buffer_4/A`` 127.5 ps), 10 at TT, 17 at FF.
- clocks: had not ended when this record was written.

The views of B4's final database were made by ``make views-b0`` and read back
by ``make check-views-b0``, 13 of 13; ``clk_core``'s clock tree paths are
190.2 ps (earliest) and 470.7 ps (latest) at SS, 124.4 and 307.2 ps at FF.
