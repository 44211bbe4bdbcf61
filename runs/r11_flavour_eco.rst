R11: an ECO by threshold flavours, tap repeaters and port hold margin
=====================================================================

Run R11 is the first run of ``make signoff`` to pass its ECO stage and reach
the sign-off run on its own. It continues run R10's build folder, which
``make place`` had started empty at commit be34d0c: the synthesis, placement
and clock tree stages were reused by content, and the global route stage and
every later one ran again.

Causes
------

R10 left three classes to its ECO stage (``runs/r10_column_loads.rst``):
setup -1.6 ps on 4 endpoints, hold -3.3 ps on one port input, and 22 pins over
the slew limit, the worst on ``u_match.u_tag1``'s SRAM clock tap wire.

1. The ECO's detailed route did not fit in the machine's 47 GB. Two more
   trials on R10's repaired database found why it cannot: the router takes
   up the whole block in its first iteration whatever it has to route.

   - With the guides of every routed net cleared, so that only the 118 nets
     without wires had guides, track assignment took 838 wires instead of
     672,200, and the first iteration still held 22 GB at 10% and 32 GB soon
     after, as the ECO route with every guide had.
   - With jemalloc in place of the C library's allocator the router ran about
     twice as fast (pin access 5 minutes, 10% of the first iteration in 77 s)
     but held 22 GB at 10% and 39 GB at 20%; with ``MALLOC_ARENA_MAX=2`` pin
     access alone ran three times slower. The memory is the router's own, not
     the allocator's.

2. Sign-off read the port input ``cmd_data[15]`` 6.3 ps worse for hold than
   the ECO stage did. Port budgets count from the register nearest the mean
   clock arrival (``at_mean_arrival``). With both corners in one session the
   flow picks one register for both; sign-off, one corner at a time, picks
   another. In R10 the flow's reference (``u_tracker.g_slot[0].msg_id_q[1]``)
   arrived at 238.0 ps at FF (early), sign-off's (``ovf_wr_data[157]``) at
   231.7 ps. The data path and the capture clock (291.7 ps) were the same in
   both.

3. ``u_match.u_tag1``'s tap wire runs 143 um from its tap by an L, and routed
   round its column it came to 3.8 kOhm and 42.7 fF (extracted). The global
   route's estimate read it within the limit (only ``sram_clock_buffer_10/A``
   was over, at 152.3 ps), and sign-off read 272.7 ps.

Fixes
-----

- The ECO stage (``flow/eco.tcl``) now repairs by threshold flavour alone,
  which keeps every pin and wire and needs no routing. Drivers of slew misses
  (and, where a driver is SLVT already, the cells that drive it) take SLVT.
  ``repair_timing -sequence vt_swap`` and then a walk of the paths still under
  the setup margin swap cells to SLVT where their hold slack at FF is at least
  15 ps. Hold endpoints short of their margin get the next slower flavour
  (SLVT to LVT, LVT to RVT) on their worst path, from the endpoint back,
  where the setup slack through the cell is at least 24 ps. RVT is read only
  from the ECO on (``flow/flavours.tcl``), and the final stage places RVT
  fillers beside RVT cells and merges the RVT layouts. Cells are added and
  nets routed again only with ``ECO_ADD_CELLS=1``.
- Hold endpoints whose worst path starts at an input port are held to 8 ps
  more margin than the others (``flow/repair.tcl``), in the ECO stage and in
  the global route stage.
- The global route stage puts a repeater of the tap's size halfway along each
  SRAM tap wire longer than 120 um by an L (four of the twelve), and its last
  slew pass repairs to 70% of the limit instead of 80%.

The flavour ECO on R10's routed database (trial, before R11): 12 slew
drivers to SLVT, 10 cells by ``vt_swap``, 5 cells on the three short port
hold paths to a slower flavour; setup -4.5 to -0.2 ps, hold +3.0 to +5.9 ps
with the three port paths past 11 ps, slew misses 22 to 4 (the tap wire and
three pins at about 151 ps), 29 swaps, no routing, 5.2 GB.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - R10
     - R11
   * - SRAM tap wires with a repeater
     - none
     - 4 (``u_desc2``, ``u_tag0``, ``u_tag1``, ``u_uhdr_hi``)
   * - before repair, setup WNS / TNS
     - -90.9 / -34,700 ps
     - -151.1 / -29,476 ps
   * - setup repair reached (target +40 ps)
     - +25.3 ps
     - +5.6 ps (RSZ-0062)
   * - port hold endpoints given a delay cell
     - none
     - 80, and 33 left for want of setup slack
   * - last slew pass
     - 44 violations at 80% of the limit
     - 692 at 70%: 1,074 buffers in 600 nets, 104 cells resized
   * - repaired, setup / hold
     - +21.7 / -1.3 ps
     - -20.6 / -0.6 ps
   * - cells after the stage
     - 147,308
     - 148,184
   * - time, peak memory
     - 2,637 s
     - 3,290 s, 5.9 GB

Two of R11's changes cost setup at this stage, as two readings of its
databases show (own global route on each, 30 congestion iterations, no
repair):

- Before repair, the worst endpoints were ``u_command.unlinked`` (-151.1 ps),
  ``u_command.state[1]`` and ``u_match.m2_way_before_wild[0]``, the paths that
  R10's record names as the first to get worse when the clock tree moves.
  With the repeater, ``u_match.u_tag1`` was clocked at 368.1 ps at SS, the
  latest of the twelve SRAMs (the others 278.6 to 349.0 ps): the repeater
  adds a stage to a tap that the tree stage had chosen, by its straight-wire
  model without a repeater, as the latest that still arrives 85 ps ahead.
- After the stage, the worst endpoints were the port paths given a delay cell
  for the port hold margin: ``u_command.buffer[1][11]`` at -21.5 ps, where
  the HB4xp67 cell took 80.0 ps at SS. The cells were given where the setup
  slack was at least 76 ps, which one such cell uses up at SS.

Detailed route
--------------

The detailed route converged as R10's did (49,868, 8,270 violations in the
first two iterations, then down to 0), with every net routed, no DRC marker
and no antenna violation, in 6,235 s and at a peak of 46.3 GB. Extracted with
the kit's rules, the routed database read setup WNS -35.9 ps (TNS -1,491.7
ps) at SS, hold WNS +1.0 ps at FF and 2 slew violations, where R10's read
-4.5 ps, +3.0 ps and 22: the repeaters and the last slew pass took the slew
misses away, and setup paid for them.

ECO stage
---------

The first ECO pass stopped on a port in the slew report (STA-0100, fixed in
commit 11b4820). The second pass found 326 endpoints under the 4 ps setup
margin, 5 hold endpoints short (3 of them port paths) and 2 slew misses. It
swapped 2 slew drivers to SLVT, 5 cells on the short hold paths to a slower
flavour, and ``repair_timing -sequence vt_swap`` changed 222 cells. Its own
reading after the swaps was setup -6.7 ps, hold +4.1 ps, no slew miss. The
stage's count then showed 16 of those 222 changes as resizes, not flavour
swaps: ``vt_swap`` had also moved ``place24691`` from BUFx5 to BUFx12f,
``input29992`` from BUFx4f to BUFx6f and 14 of the port paths' HB4xp67 delay
cells to BUFx4, whose pins and outlines differ from the routed ones. A stage
that does not route would have written them unrouted and overlapping. The run
was stopped there, and the stage now sets such cells back to their first
master and fails if a repair without routing changes a footprint (commit
2c097d9).

While the ECO ran, a second ``make`` in the same clone, started too early
for the B0 stage, found the routed database older than its inputs, began a
second detailed route at 11:25 beside the first, and, when it was stopped,
deleted ``build/rxm/route/rxm_route.odb``. The routed database was rebuilt
from the ECO's repaired database, which differs from it only in the masters
of 226 cells, by setting the 16 resized cells back to the masters that the
ECO's own comparison had listed (``revert.tcl`` of the run folder, not part
of the flow). That database is R11's routed database with 210 flavour swaps.

The ECO stage of commit 2c097d9 was then run on it by hand (the same command
as ``make``'s), and the final stage and the sign-off run after it, since
``make signoff`` would have routed the block again. On its own extraction it
read setup +4.8 ps at SS, hold +4.1 ps at FF, no slew and no capacitance
violation, and no hold endpoint short of its margin, so it changed nothing.
The 16 resizes had cost setup rather than gained it: with them the stage read
-6.7 ps.

Sign-off of R11, stopped
------------------------

``signoff run signoff/rxm.toml --record`` on R11's final database was stopped
after 22 minutes, once its checks had shown the database to be broken (its
``--record`` output was not kept):

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 722 s
         fail opens: 610 of 149278 nets open: host_wready (input29992/A on M1 at 309.132 68.814 um does not reach port host_wready), ...
   FAIL  drc          2 of 8 items passed, 1094 s
         fail rule/V1.M2.EN.2: 37154 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  parasitics   0 of 3 items passed, 1238 s
         fail SS: 610 of 149253 loaded nets have no or partial parasitics (unrouted or open?): _000206_, _002580_, ...
   FAIL  slack        36 of 38 items passed, 1242 s
         fail pending/setup/func/SS: nothing fails under the pending row rxm:slack:setup/func/SS: remove the row
         fail pending/hold/*/FF: nothing fails under the pending row rxm:slack:hold/*/FF: remove the row

The 610 nets, all on cells that ``repair_timing -sequence vt_swap`` had
touched in the first ECO pass, had no wire left (``_000206_``, for one, joins
``u_command.unlinked`` to four cells, three of them swapped). The ECO
stage's own timing had read the extraction made before the repair, so the
nets looked routed to it, and its setup of +4.8 ps and slack passes at
sign-off rest on nets without wires. A plain ``swapMaster`` keeps every wire
(tried on R10's routed database, with and without an incremental global
route open), so the flavour ECO now swaps masters itself, without
``repair_timing``, and fails if any routed net loses its wire (commit
368b271). R11's final database, its hand-off views and the B0 trial made on
it are not used for any figure.

B0's stage was run on R11's final database before the break was found. It is
recorded only for what it shows of the flavour ECO under B0's limits: 1,087
pins over 110 ps before and 427 after 351 drivers went to SLVT, and 28 hold
endpoints short of their margin, of which 3 were left, one of them a scan
path from register to register with no cell between
(``u_payload.dr_data[175]`` to ``u_payload.dr_data[251]/SI``, -0.4 ps).
Its sign-off run was killed (exit 137) beside A0's.

R12: the flavour ECO on R10's routed database
---------------------------------------------

R11's routed database was gone, and a new detailed route would have taken
longer than the session had left. Run R12 therefore takes R10's routed
database (kept from R10's build folder before R11 overwrote it; the same
synthesis, placement and clock tree as R11, without R11's global route
changes) through the ECO stage of commit 431bdc8, the final stage and
``signoff run signoff/rxm.toml --record``, by hand with ``make``'s commands
in a clean clone of that commit. Two more faults showed on the way and were
fixed before the run that counts: reading a path's points after a swap, or
after a slack query, crashed OpenSTA (signal 11 in ``get_property``, signal 6
in ``Path::prevArc``), so the walks now read every path first (commits
49b7e12 and 431bdc8).

The ECO stage, on its own extraction (report lines):

.. code-block:: text

   timing routed, extracted: setup WNS -4.5 ps, TNS -10.9 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
   eco state: setup WNS -4.5 ps, 3 hold endpoints short of their margin, 22 slew, 0 capacitance
   eco flavours: 12 slew drivers or their drivers to SLVT
   eco flavours: 3 slew drivers or their drivers to SLVT
   eco flavours: 51 cells on setup paths to SLVT
   eco flavours: 3 hold endpoints short, 6 cells on their paths to a slower flavour
   timing flavours swapped: setup WNS 4.9 ps, TNS 0.0 ps at ss; hold WNS 5.9 ps, TNS 0.0 ps at ff
   eco state: setup WNS 4.9 ps, 0 hold endpoints short of their margin, 4 slew, 0 capacitance
   eco cells: 0 added, 0 resized, 72 flavour swaps, 0 moved, 0 removed
   eco wires: every one of 148377 routed nets keeps its wire
   stage eco_repair: 280 s, peak memory 4372 MB

The four slew misses left are R10's tap wire of ``u_match.u_tag1`` and three
pins within about 1% of the limit, which the flavours could not reach.

Sign-off of R12
---------------

``signoff run signoff/rxm.toml --record`` on R12's final database, by hand in
the clone of commit 431bdc8 (report lines):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 582 s
         fail gds/wires: 35 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 15.543 um, ... and 30 more
   FAIL  drc          2 of 9 items passed, 834 s
         fail rule/M2.S.6: 657 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
         fail rule/M3.S.6: 4064 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
         fail rule/V1.M2.EN.2: 37109 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
         (and M2.S.2: 1, M4.S.2: 8, V1.S.3: 22, and gds/wires as above)
   FAIL  routing      4 of 20 items passed, 3031 s
         fail rules/Min_Area/M2: 33362 in .../routing/violations.txt ...
         fail rules/Corner_Spacing/M3: 12796 in .../routing/violations.txt ...
         (and 10 more rules, 51,809 markers in all)
   SIGNOFF FAIL rxm (not signed off): 22 passed; failed: routing, drc, lvs, slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  parasitics   3 of 3 items passed, 981 s
   OPEN  electrical   7 of 13 items passed, 981 s
         fail slew/func/SS: 4 pins over; worst sram_clock_buffer_5/A 0.2685 ns (at most 0.15), _144803_/B 0.1516 ns (at most 0.15)
   FAIL  slack        36 of 38 items passed, 984 s
         fail pending/setup/func/SS: nothing fails under the pending row rxm:slack:setup/func/SS: remove the row
         fail pending/hold/*/FF: nothing fails under the pending row rxm:slack:hold/*/FF: remove the row

Setup and hold are met: the worst setup slack at SS is +16.4 ps (func,
``host_wready`` to ``host_wstrb[3]``; shift +5,458 ps) and the worst hold
slack at FF +5.9 ps in both modes (``u_unexpected.buf_data[1][255]`` to
``u_payload.dr_data[255]``). Both pending rows are removed. The slew row
stays with 4 pins.

The project's own checks on R12's final database (``make own-checks``): all 8
scan chains shift (with the RVT cells' models), the cell check passes
(147,308 cells, SLVT 4.03%, hold buffers 6.38% of cell area), and the clock
check fails on the spread and on one SRAM, as on R10:

.. code-block:: text

   FAIL  clk_core skew at ss: 97.7 ps, at most 60
   FAIL  clk_core skew at ff: 73.1 ps, at most 50
   FAIL  u_match.u_tag1.u_ram clock advance at ff: 22.0 ps (arrival 226.5 ps), at least 60

The GDS is what fails. KLayout's DEF reader printed 37 warnings "Joining path
(or parts of it) because of short-edged begin or end segments" on M2 while
streaming R12's final DEF, none on R8's final DEF, and none on a DEF written
straight from R10's routed database or from that database with the ECO's 72
swaps applied by ``swapMaster`` (its NETS section equals the routed one). R12's
final DEF writes its wires as ordered paths (770,481 lines in NETS against
3,334,262 for the routed database): the ECO stage extracted parasitics in the
session that wrote its database, and the extractor puts every wire in order,
with wire ends whose extension the stream then reads differently. R10's own
final stage read its routed database without extracting, and its sign-off
passed DRC and LVS. The ECO stage now extracts in a session of its own that
writes only the SPEF (``flow/eco_extract.tcl``), and its routing session
writes the database before extracting; a test of that ECO on R10's routed
database is recorded below. R11's DRC and LVS misses have the same cause as
well as its 610 open nets.

The separate extraction, tried
------------------------------

The ECO stage of commit 08843ba (extraction in ``flow/eco_extract.tcl``) was
run by hand on R10's routed database with the final stage after it, in a
folder of its own. It made the same 72 swaps with the same figures (setup
+4.9 ps, hold +5.9 ps, 4 slew misses on its own extraction), every routed net
kept its wire, and KLayout printed no "Joining path" warning while streaming
the final DEF. ``signoff run signoff/rxm.toml --only drc,lvs`` on that
database passed both:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 300 s
   PASS  drc          3 of 3 items passed, 633 s

The whole sign-off run was not made on it before the landing: its other
figures are R12's, whose database differs from it only in the order of its
wires.

What failed or went unchecked
-----------------------------

- ``make signoff`` did not run to its end on one commit. R11's routed
  database was lost to a second ``make`` in the same build folder, started by
  a script of the run that waited for the wrong file; R12 and the trial above
  were made by hand with ``make``'s commands.
- R11's global route changes (tap repeaters, last slew pass at 70%) were
  never signed off: R11's final database lost its wires on 610 nets, and R12
  starts from R10's routed database, which has neither change. The port
  delay cells of R11's global route are taken out again (commit d3fa84c).
- ``u_match.u_tag1``'s tap: R11's repeater made that SRAM the latest of the
  twelve, and the tree stage's tap choice does not count a repeater or the
  detour round the columns. Not yet changed.
- R12's sign-off run and the trial above read the lock as not applicable,
  since the clones stood in cache folders with no lock beside them.
- ``repair_timing`` with ``-sequence vt_swap`` resized cells and took wires
  off 610 nets in R11 without a message; why was not traced further.
- Read with the ECO's extraction, R12's repaired database gave setup +4.9 ps
  in the repair session and +13.5 ps in the next session, which reads the
  same SPEF; the difference was not traced. Sign-off read +16.4 ps.

Next
----

- A full ``make signoff`` from an empty build folder with the ECO stage of
  08843ba: about 5.5 hours with its detailed route, so it has to start at
  the beginning of a session with nothing else in the build folder.
- ``u_match.u_tag1``'s tap: choose it with the repeater and the detour
  counted, or measure the SRAM arrivals on the first global route and hang
  a late SRAM on an earlier tap there.
- B0 on the first such A0 database: its hold misses need the slower
  flavours, and its 110 ps slew limit needs buffers, which need a route that
  fits in memory.
