B3: B0's ECO stage with new cells on the T13 database, and the router's memory
==============================================================================

Trial B2 (record :doc:`b2_b0_trial_t13`) met B0's setup and hold on T13 by
threshold flavours alone and left 1,776 pins over B0's 110 ps at SS. Those
need buffers or larger drivers, so B3 ran B0's stage with ``ECO_ADD_CELLS=1``
on the same database, to count the cells that the fix takes and to see
whether its route fits the machine. B3 ran while run R14's placement and
global route, which stay under 6 GB, had the rest of the machine.

What was run
------------

``make b0``'s first two commands (``flow/eco_extract.tcl``, then
``flow/eco.tcl`` with ``REVISION=b0 ECO_ADD_CELLS=1``) by hand with 4 threads,
in a clone of commit cc4cc22 whose A0 final database was T13's. Then the third
command (``flow/eco_route.tcl``, the detailed route of the touched nets in a
session of its own) twice with 6 threads, under a watch that ended it when R14
reached its own detailed route or the machine had under 6 GB free. A variant
V2 of the repair session also ran B0's setup repair (``repair_timing
-setup``), which the stage runs for A0 only, and reported the slew misses left
after ``repair_design``. Neither variant is committed.

The repair, on the flow's extraction
------------------------------------

Excerpts of the repair session's log::

  timing routed, extracted: setup WNS 13.5 ps, TNS 0.0 ps at ss; hold WNS 0.9 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 3390 slew and 0 capacitance violations
  frozen: 25381 SRAMs, registers and clock gates; held: 6134 clock buffers, 7981 clock nets
  [INFO RSZ-0034] Found 1055 slew violations.
  [INFO RSZ-0039] Resized 200 instances.
  [INFO RSZ-0038] Inserted 1307 buffers in 1024 nets.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  timing repaired: setup WNS -7.2 ps, TNS -44.1 ps at ss; hold WNS 3.5 ps, TNS 0.0 ps at ff
  eco state: setup WNS -7.2 ps, 0 hold endpoints short of their margin, 223 slew, 0 capacitance
  eco cells: 1343 added, 107 resized, 0 flavour swaps, 93 moved, 0 removed
  eco nets: 2683 to route again
  overflow eco: 0
  stage eco_repair: 246 s, peak memory 5663 MB

.. list-table::
   :header-rows: 1

   * - figure (B0's constraints)
     - T13, flow's extraction
     - after B3's repair, before routing
     - V2 (setup repair as well)
   * - setup WNS at SS
     - +13.5 ps
     - -7.2 ps (TNS -44.1 ps)
     - -5.6 ps (TNS -5.6 ps)
   * - hold WNS at FF
     - +0.9 ps
     - +3.5 ps
     - +3.5 ps
   * - slew misses (all corners)
     - 3,390
     - 223
     - 223
   * - cells added, resized, moved
     -
     - 1,343, 107, 93: 1,543 (1.05% of 147,308)
     - 1,343, 109, 93
   * - frozen cells changed
     -
     - none
     - none

The figures after the repair are on the routed wires of untouched nets and on
``repair_design``'s own estimate for the changed ones: the stage starts the
incremental global route but estimates no parasitics from it (EST-0027), so
the new nets are read with wire-load models, which read short. They are not a
result until the touched nets are routed and extracted, which B3 did not
reach.

The 223 slew misses left include pins that B0 may not mend: the SRAM tap wire
of ``u_match.u_tag1`` (``sram_clock_buffer_5/A``, 268.5 ps), which is a clock
net and held; the ``QN`` pins of frozen registers (up to 128.1 ps); the output
ports ``evt_data[*]`` (up to 130.9 ps behind their port buffers); and the scan
enable's branches to the clock gates' ``SE`` pins (up to 128.1 ps). The tap
wire is A0's too (its pending slew row), so A0's ECO has to mend it first.

The route: memory
-----------------

The router ran out of the machine in its first iteration again, both times:

.. list-table::
   :header-rows: 1

   * - try
     - allocator settings
     - what happened
   * - 1
     - ``MALLOC_ARENA_MAX=2``, ``MALLOC_MMAP_THRESHOLD_`` and
       ``MALLOC_TRIM_THRESHOLD_`` at 128 KiB
     - pin access slowed to a third: 30,000 of 81,420 groups in 26 minutes
       (R13's route did all of them in 7.5 minutes with 8 threads); stopped
   * - 2
     - both thresholds at 128 KiB, arenas as glibc sets them
     - pin access in 10 minutes; first iteration 18.8 GB at 10%, 33.2 GB at
       20%, 41.8 GB resident 4 minutes in, with 0 violations; stopped by the
       watch at 1.7 GB free

R13's full detailed route had 13.2 GB at 10% and 24.0 GB at 20% of its first
iteration, and peaked at 45.4 GB. With every existing wire loaded, the ECO
route grows about 1.4 times as fast. The allocator's settings did not change
the growth, so it is the router's own data, not memory held by the allocator.
The router's source (its optimization flow) gives the reason: the first
iteration cuts the whole block into worker tiles, runs them in
checkerboard classes and in chunks of up to its batch size, and keeps every
worker of a chunk until the chunk ends. Its memory therefore follows the
area of a chunk, not the thread count or the number of nets left to route,
which agrees with R10 (killed at 46 and 49 GB with 8 threads and with 4) and
R11 (22 GB at 10% with 118 nets to route). No command option sets the batch
size.

The whole reroute
-----------------

After the commits of this record, the third command (``flow/eco_route.tcl``)
ran with 8 threads on the repair written with ``ECO_REROUTE=all``, with
nothing else on the machine but a CI run in its first ten minutes::

  routed: every net
  drc violations: 0
  timing repaired, extracted: setup WNS -23.8 ps, TNS -55.4 ps at ss; hold WNS -2.1 ps, TNS -2.1 ps at ff
  electrical repaired, extracted: 288 slew and 0 capacitance violations
  cells 148651, area 21501.1 um2, SLVT 6282 (4.2%)
  stage eco: 5793 s, peak memory 45817 MB

The route fits: 52,135 violations after the first iteration, 6,306 after the
second, 0 at the end, 45.8 GB at most, 96.5 minutes with the extraction and
reports. The result misses B0 on the flow's extraction:

- Setup -23.8 ps at SS (``hdr_length[4]`` to ``pay_last``, whose last two
  buffers drive 14.2 fF and arrive at 99.0 ps of slew), then -5.9 ps and
  less on four more endpoints.
- Hold -2.1 ps at FF on one scan path (``drn_addr[1]`` to
  ``u_tracker.g_slot[4].use_once_q`` ``SI``, with 882.9 ps of setup slack).
- 288 slew misses, led by the held clock tap wire (211.5 ps at SS after the
  reroute) and by new hold buffers driving long wires (``hold48887/Y``
  204.5 ps, ``hold48891/Y`` 187.8 ps).

The repair read its new nets with wire-load models and so placed buffers and
hold cells that the routed wires undo; a second repair round on the extracted
parasitics, with parasitics estimated from the global route before the first,
is what the stage needs next. The B0 database was not taken through the
final stage or sign-off.

What B3 shows
-------------

- B0's slew fix takes about 1,500 changed cells, 1.05% of A0's cells, well
  inside the 5%.
- B0's stage cannot route an ECO on this machine with the existing wires
  loaded. The route that fits is a full one: destroy every signal wire, keep
  the guides of the incremental global route, and route the block as the
  route stage does (45.4 GB peak, 86 minutes in R13), with nothing else
  running.
- The stage's ``ECO_REROUTE=all`` does that. On B3's repair, 138,044 signal
  nets lost their wires, the 8,993 held clock nets kept theirs, and 149,720
  of 149,743 signal nets carry guides (the 23 without had no wire on T13
  either). Its route ended with every net routed and no DRC marker, at a
  peak of 45.8 GB, but with setup -23.8 ps, hold -2.1 ps and 288 slew misses
  on the flow's extraction.
- The clock tap wire of ``u_tag1`` must be mended in A0, since B0 holds every
  clock net.
- The repair's own estimate leaves setup at -7.2 ps (-5.6 ps with a setup
  repair as well). The new nets are read with wire-load models, so the stage
  needs parasitics estimated from the incremental global route before it
  repairs, and B0 needs the setup repair as well.

What failed or went unchecked
-----------------------------

- The two routes of the touched nets alone were stopped. The whole reroute
  ended, and its database misses setup, hold and slew on the flow's
  extraction; it was not taken through the final stage, sign-off or the
  share check.
- The variant V2 and the allocator settings are not committed; the stage's
  committed default is still the flavours alone (``ECO_ADD_CELLS=0``).
- The batch size was read in the router's source, not measured by changing
  it.
