D1: B5's slew misses, and repeaters on detour nets before B0's repair
=====================================================================

Run B5 (record :doc:`b5_b0_on_e2`) left 115 data pins over B0's 110 ps at SS
after its whole reroute (91 at sign-off after the mending session). This
record reads where they come from, and tries at the repair stage a session
of B0's own that comes before the ECO's repair: ``flow/eco_b0_detour.tcl``.
No route was run for D1: the machine's memory was taken by run R15 (record
:doc:`r15_release_build`), so the whole reroute with the new session waits
for the next B0 run.

What was read
-------------

Each probe is an OpenROAD session of 4 threads on E2's final database or on
B5's databases, under B0's flow constraints, with the parasitics of E2's final
database as the ECO's extraction session wrote them (B5's
``rxm_b0_eco_routed.spef``). The probes' scripts were not committed; what
they found is below.

1. The 115 pins over 110 ps after B5's route, with their nets, drivers and
   wire capacitance, on B5's routed database and on E2's final one. 112 of
   the pins exist in E2; they sit on 40 of E2's nets. Most were already over
   110 ps on E2's extraction, and the repair had changed no more than their
   driver's flavour:

   ============================  ==========  ==========  =======================
   pin                           E2 (ps)     B5 (ps)     driver in B5
   ============================  ==========  ==========  =======================
   ``_137579_/A``                140.6       138.3       BUFx5 (SLVT), 3 loads
   ``wire45235/A``               135.4       129.6       BUFx4f (SLVT), 1 load
   ``_144803_/B``                139.0       124.5       BUFx12 (SLVT), 3 loads
   ``_153226_/C``                137.9       121.8       BUFx3 (SLVT), 1 load
   ``place27981/A``              132.6       133.7       BUFx3 (SLVT), 3 loads
   ``place18705/A``              94.1        156.6       NOR2x2 (SLVT), 4 loads
   ============================  ==========  ==========  =======================

   ``place18705/A`` is of the other kind: under the limit in E2, and over it
   after the reroute, whose wire for that net carries 20.9 fF of capacitance
   against E2's 10.9 fF.

2. A session that repeats the repair's first steps on E2's final database
   (placement estimates, then the extraction, then ``repair_design
   -slew_margin 15`` with B0's frozen cells held). The same loads on the
   resizer's estimate from placement and on the extraction:

   ============================  ==============  ==============
   pin                           estimate (ps)   extracted (ps)
   ============================  ==============  ==============
   ``_137579_/A``                50.9            140.6
   ``wire45235/A``               35.2            135.4
   ``wire33073/A``               63.1            139.8
   ``_144803_/B``                41.1            139.0
   ``_153226_/C``                47.2            137.9
   ``wire45175/A``               42.2            131.0
   ============================  ==============  ==============

   ``repair_design`` counted the misses (2,350) but left several of these
   nets as they were. Right after it the timing read six of the ten pins at
   exactly 110.0 ps; a second ``repair_design`` updated the timing, and
   ``wire45235/A`` read 135.4 ps again, ``_144803_/B`` 139.0 ps and
   ``wire45175/A`` 131.0 ps, with the net and its driver unchanged. The
   ECO's own count after its repair (36 misses in B5) therefore misses such
   nets. Clearing the delay and slew annotations
   (``sta::remove_delay_slew_annotations``) did not change the readings; why
   the first readings were 110.0 ps is not known.

3. The routed wire of ``net45221`` (``wire45236/Y`` to ``wire45235/A``) in
   E2's DEF: its ends are near (32.3, 119.5) and (62.0, 125.9) um, some 36 um
   apart, and the wire runs down to y = 99.8 um and across before it comes
   back up, on M2 to M5; 20.4 fF of wire capacitance where the estimate has
   7.1 fF.

4. A fresh global route of B5's repaired database (``global_route``, no
   overflow, 155 s) and ``estimate_parasitics -global_routing``: 321 pins
   over 110 ps, and only 7 of them among the 115 that the detailed route
   left. The repair on the global route's parasitics that record B5 planned
   was therefore dropped. (``estimate_parasitics -global_routing`` on the
   guides stored in the database, without a new global route, stopped with
   the error ``map::at``.)

5. Every data net of E2 with a load over 93.5 ps (110 ps less B0's 15%
   margin) on the extraction, 2,167 nets, with that load's slew on the
   estimate and the net's wire capacitance on both:

   ====================================================  ======  ==================
   measure                                               nets    of B5's 40 nets
   ====================================================  ======  ==================
   over 93.5 ps                                          2,167
   estimate at most 93.5 ps (the resizer sees no miss)   1,475   29
   extracted slew at least 1.5 times the estimate        294     25
   extracted wire capacitance at least 1.5 times         297     23
   ====================================================  ======  ==================

   The nets of B5's misses that no measure finds were between 86 and 98 ps
   on E2's extraction, with estimates close to it: the reroute drew them
   longer (``place18705/A`` above). They are not found before a route.

The detour session
------------------

``flow/eco_b0_detour.tcl`` runs on A0's final database before the ECO's
repair session. Each data net with a load over 93.5 ps on the extraction,
where that load's slew on the estimate from placement is at most 1/1.5 of
it, gets a BUFx4f repeater at the point of its global route farthest from
both the driver and that load (the centre of the guide box whose nearer end
is farthest); the repeater takes that load and every other load nearer to it
than to the driver. The nets lose their wires, only the repeaters are
legalised, and the global router draws guides for the changed nets. The make
recipe extracts A0's final database, runs this session, extracts its
database again and runs the ECO's sessions on it as before. It adds no cell
with ``ECO_ADD_CELLS=0``.

Trial D1 ran the session and the ECO's repair session (not the route) on E2's
final database, outside make with the commands of its recipe, in two
versions of the session: first with the wire capacitance measure (297 nets),
then with the slew measure that the committed script uses.

With the wire capacitance measure::

  detour nets: 295 of 2175 data nets over 93.5 ps at SS, with routed wire capacitance at least 1.5 times the estimate
  eco detour cells: 295 added, 0 resized, 0 moved
  overflow detour: 0
  stage eco_detour: 185 s, peak memory 4712 MB

and the ECO's repair session after it, against B5's::

  timing routed, extracted: setup WNS 17.7 ps, TNS 0.0 ps at ss; hold WNS -15.2 ps, TNS -57.0 ps at ff
  electrical routed, extracted: 2058 slew and 0 capacitance violations
  eco state: setup WNS 17.7 ps, 48 hold endpoints short of their margin, 2058 slew, 0 capacitance
  [INFO RSZ-0034] Found 1959 slew violations.
  [INFO RSZ-0038] Inserted 2886 buffers in 1672 nets.
  timing slew repaired: setup WNS -28.2 ps, TNS -1812.6 ps at ss; hold WNS -2.5 ps, TNS -7.6 ps at ff
  [INFO RSZ-0032] Inserted 15 hold buffers.
  timing hold repaired: setup WNS -11.6 ps, TNS -11.6 ps at ss; hold WNS 3.1 ps, TNS 0.0 ps at ff
  eco state: setup WNS -11.6 ps, 0 hold endpoints short of their margin, 2 slew, 0 capacitance
  eco cells: 2914 added, 187 resized, 545 flavour swaps, 137 moved, 0 removed
  overflow eco: 0

The repeaters shorten paths as well as wires: hold at FF fell from +1.1 ps
to -15.2 ps before the repair, with 48 endpoints short of their margin (B5:
28). The repair ends with 2 slew misses on its estimate (B5: 36) and 3,209
added cells in all (B5: 3,188), but one setup endpoint at -11.6 ps after the
hold repair (B5: +6.7 ps). That endpoint's path was not read.

With the slew measure (the committed script):

::

  detour nets: 296 of 2175 data nets over 93.5 ps at SS, at least 1.5 times the estimate
  eco detour cells: 296 added, 0 others changed
  overflow detour: 0
  stage eco_detour: 206 s, peak memory 4707 MB

and the ECO's repair session after it::

  timing routed, extracted: setup WNS 5.9 ps, TNS 0.0 ps at ss; hold WNS -15.2 ps, TNS -60.7 ps at ff
  electrical routed, extracted: 1720 slew and 0 capacitance violations
  eco state: setup WNS 5.9 ps, 44 hold endpoints short of their margin, 1720 slew, 0 capacitance
  eco flavours: 477 slew drivers or their drivers to SLVT
  eco flavours: 47 slew drivers or their drivers to SLVT
  [INFO RSZ-0034] Found 1956 slew violations.
  [INFO RSZ-0038] Inserted 2872 buffers in 1655 nets.
  timing slew repaired: setup WNS -30.4 ps, TNS -2335.9 ps at ss; hold WNS -2.3 ps, TNS -7.8 ps at ff
  [INFO RSZ-0032] Inserted 16 hold buffers.
  timing repaired: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.1 ps, TNS 0.0 ps at ff
  eco state: setup WNS 6.1 ps, 0 hold endpoints short of their margin, 2 slew, 0 capacitance
  eco cells: 2900 added, 200 resized, 512 flavour swaps, 142 moved, 0 removed
  overflow eco: 0
  stage eco_repair: 544 s, peak memory 6085 MB

Against B5's repair session: 1,720 misses on the extraction before the
repair (B5: 2,442), setup +6.1 ps and hold +3.1 ps after it (B5: +6.7 and
+3.1 ps), 2 misses on the repair's own estimate (B5: 36), and 3,196 cells
added in all (B5: 3,188). The repeaters cost setup before the repair (+16.3 ps
on E2's extraction, +5.9 ps with them) and hold (44 endpoints short of their
margin, B5: 28), which the repair's hold pass took back.

A second pass
-------------

A reroute lengthens some nets that no estimate finds beforehand (point 5
above), so ``make b0`` now runs B0's ECO in two passes, each in a folder of its
own (``build/b0/eco1``, ``build/b0/eco2``): the second starts from the first
pass's routed and mended database, with the same sessions. Its detour session
acts only on loads over the limit itself (no margin), so that where the first
pass left no miss it adds nothing, the repair finds nothing and leaves the
route out, and the pass costs some 15 minutes. A pass whose detour session
added repeaters stops if the repair then leaves the route out, since the new
nets would have no wires.

A probe of the second pass at the repair stage ran the detour session and the
repair session on B5's routed and mended database (91 misses over 110 ps on
its extraction), with the first pass's threshold of 93.5 ps::

  timing A0 final, extracted: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical A0 final, extracted: 91 slew and 0 capacitance violations
  detour nets: 132 of 374 data nets over 93.5 ps at SS, at least 1.5 times the estimate
  eco detour cells: 132 added, 0 others changed
  eco state: setup WNS 6.6 ps, 3 hold endpoints short of their margin, 13 slew, 0 capacitance
  timing repaired: setup WNS 5.7 ps, TNS 0.0 ps at ss; hold WNS 3.5 ps, TNS 0.0 ps at ff
  eco state: setup WNS 5.7 ps, 0 hold endpoints short of their margin, 3 slew, 0 capacitance
  eco cells: 397 added, 20 resized, 34 flavour swaps, 7 moved, 0 removed

(The first two lines carry the first pass's label; the script now names the
pass.) The same probe with the committed script and the second pass's own
threshold (110 ps, ``B0_PASS=2``)::

  timing pass 2 start, extracted: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical pass 2 start, extracted: 91 slew and 0 capacitance violations
  detour nets: 26 of 27 data nets over 110.0 ps at SS, at least 1.5 times the estimate
  eco detour cells: 26 added, 0 others changed
  timing repaired: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.6 ps, TNS 0.0 ps at ff
  eco state: setup WNS 6.1 ps, 0 hold endpoints short of their margin, 4 slew, 0 capacitance
  eco cells: 441 added, 20 resized, 7 flavour swaps, 9 moved, 0 removed
  stage eco_repair: 430 s, peak memory 6161 MB

B5's 91 misses lie on 27 nets, and 26 of them read at least 1.5 times slower
extracted than on the estimate after B5's own reroute. A second pass on B5
would add some 470 cells, since the repair still aims 15% under the limit on
every net; with B5's 2.94% that stays under 5%.

What D1 does not show
---------------------

No route ran, so whether the repeaters' nets route without a detour, how many
misses the first pass's whole reroute leaves, and whether the second pass's
reroute leaves fewer, is for the next B0 run. The repeaters
reach about 25 of B5's 40 miss nets at most; the nets that the reroute itself
lengthens are not found before a route.
