R6 to R8: hold with the HB cells from the tree on, the list compare's own registers
===================================================================================

Runs R6 and R7 were started side by side, each from a clean clone with
``build`` linked to a new empty cache folder, with ``make signoff
SIGNOFF_ARGS=--record`` and 8 threads. Both carry the RTL fixes of record F1.

- R6, commit 5ef2acb: the flow of R5 with the HB delay cells freed for every
  hold repair (the clock tree, the global route and the ECO stage).
- R7, commit 777715d: R6 and the unexpected list compare on registers of its
  own (record F2).

R6 was stopped in its route-hold stage and R7 at the start of it, because
that stage routed the design afresh and lost R7's setup (below). Commit
e1ecf1e takes the stage out, and run R8 is R7 from there: a clean clone at
e1ecf1e whose ``build`` folder held copies of R7's stages through the global
route, which make reused since their inputs were the same by content. R8 is
therefore not a run from an empty build folder.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
     - R7
   * - cells after synthesis
     - 115,890
     - 115,888
     - 116,324
   * - global placement, setup WNS / TNS (before repair)
     - -57.4 / -18,316 ps
     - -77.5 / -8,597 ps
     - -7.1 / -48.5 ps
   * - placed, setup / hold
     - +18.5 / +13.7 ps
     - +19.5 / +13.7 ps
     - +19.0 / +13.7 ps
   * - clock tree, spread SS / FF
     - 51.5 / 43.9 ps
     - 48.8 / 42.8 ps
     - 49.7 / 43.7 ps
   * - clock tree, mean insertion SS / FF
     - 429.8 / 262.5 ps
     - 431.4 / 263.2 ps
     - 429.7 / 262.0 ps
   * - SRAM advance at FF
     - 62.6 to 88.6 ps
     - 63.0 to 71.2 ps
     - 62.1 to 88.3 ps
   * - clock tree repaired, setup / hold
     - +0.9 / -35.3 ps (4,768 BUFx2)
     - +8.7 / -8.3 ps
     - +15.9 / -12.0 ps (383 hold cells)
   * - cells, area after the tree
     - 144,978
     - 144,352, 20,972 um2
     - 144,944, 21,072 um2

At the tree the HB cells took hold from -35 ps to about -10 ps with a tenth of
the hold cells. What is left (``RSZ-0064``) is scan inputs of the host write
data registers fed from write FIFO entries, whose gated clock arrives about
70 ps earlier at FF: one HB4 was put in front of each, and repair stopped
there. The global route's repair takes them up again.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
     - R7
   * - before repair, setup / hold
     - -96.2 / -69.3 ps
     - -106.3 / -50.9 ps
     - -109.1 / -40.1 ps
   * - worst endpoint at the start of setup repair
     - ``u_unexpected.scan_entry[5]``, -107.5 ps
     - ``u_payload.fifo_data[1693]``, -77.8 ps
     - ``u_match.m2_way_before_wild[1]``, -188.3 ps
   * - repaired, setup / hold
     - -46.1 ps after the setup pass; hold pass stopped
     - -17.5 / +6.4 ps
     - +6.2 / +8.3 ps
   * - overflow
     - 0
     - 0
     - 0
   * - cells, area
     -
     - 146,449, 21,234 um2
     - 147,245, 21,352 um2

Setup reads about 100 ps worse on the global route's parasitics than on the
tree's placement estimate, in all three runs. On R7's worst path before repair
(``busy_loc[0]`` into ``u_match.m2_way_before_wild[1]``) the launching flop's
clock arrives 519 ps after the edge and the capturing one's 419 ps, on the
global route's estimate of the clock nets: 100 ps of the miss is skew that the
tree's estimate did not show. Repair buffers and sizes around it.

R7's hold repair at the global route found 944 endpoints under its 14 ps margin
and ended at +8.3 ps with ``RSZ-0064``.

The route-hold stage
--------------------

The route-hold stage routed R7's database afresh, since the global route's
state is not kept between sessions, and its estimate read::

  timing global route: setup WNS -36.4 ps, TNS -4843.4 ps at ss; hold WNS -9.9 ps, TNS -239.2 ps at ff

against +6.2 ps on the global route stage's own, incrementally repaired
route. The stage repairs hold only, and detailed routing follows the guides it
writes, so R7 would have gone to detailed routing some 40 ps short. With the
HB cells freed in the global route stage the route-hold stage has nothing left
to do, and commit e1ecf1e routes on the global route stage's guides.

Detailed route and extraction (R8)
----------------------------------

Detailed routing on the global route stage's guides, 8 threads::

  antenna violations: 0
  routed: every net
  drc violations: 0
  stage detail_route: 5756 s, peak memory 45941 MB

The ECO stage extracted the routed database with the kit's rules, which read
exactly sign-off's figures on R2::

  timing routed, extracted: setup WNS -18.2 ps, TNS -257.9 ps at ss; hold WNS 6.2 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 275 slew and 0 capacitance violations
  hold before the repair: 0 endpoints under 0 ps

Against R2 (-15.7 ps setup on 90 endpoints, -9.2 ps hold on 117, 901 slew
pins) hold is met and slew misses fell to a third; setup is as far off. Every
one of the five worst setup paths loses its time to skew, not to logic: the
launching register's clock arrives 479 to 495 ps after the edge and the
capturing one's 353 to 379 ps, over 110 ps apart, where the tree stage's
estimate gave a spread of 50 ps at SS. The worst is ``next_source[10]`` into
``u_command.unlinked`` (-18.2 ps); three more end on clock gate enables of
tracker slots (``own_clear`` into ``u_tracker.g_slot[13].u_gate_place.u_icg``,
-15.3 ps), one on ``ev_data[83]`` (-12.8 ps).

``scripts/b0_reserve.tcl`` on the same database and parasitics under A0's func
constraints found no register or SRAM input with less than 5 ps of hold slack
at FF, so B0's 5 ps of extra hold uncertainty asks for no delay cell on these
parasitics, and the specification's 35 ps of setup reserve is not drawn on.

The ECO stage would now repair setup and slew and route the touched nets
again, a full detailed route of about 95 minutes at 46 GB. That did not fit in
the session beside the sign-off run, so ``make signoff`` was stopped there, the
final stage (``flow/finish.tcl``) was run by hand on the routed database, and
``signoff run signoff/rxm.toml --record`` was run on that final database. R8's
sign-off figures are therefore those of the routed database without the ECO.

Sign-off of R8's routed database
--------------------------------

``signoff run signoff/rxm.toml --record`` on the final database (fill, DEF,
netlist and GDS by ``flow/finish.tcl`` from the routed database) ended::

  SIGNOFF FAIL rxm (not signed off): 23 passed; failed: rtl, slack, clocks, electrical

The rtl check failed only on its pending row (the proof itself passed, with 34
of 70,902 points resting on 20,000 random cycles), as did the hold item of
slack, the port buffer item of electrical and the clock slew item of clocks:
those rows were removed from ``signoff/pending``. What failed on the design:

.. list-table::
   :header-rows: 1

   * - item
     - R2
     - R8
   * - setup, func, SS
     - -15.7 ps, 90 endpoints, -369 ps
     - -18.2 ps, 32 of 49,671 endpoints, -203 ps
   * - hold, FF
     - -9.2 ps, 117 endpoints in each mode
     - met
   * - data slew over 150 ps, SS / TT / FF
     - 901 / 487 / 457 pins
     - 271 / 179 / 175 pins, worst 334.9 ps at SS
   * - clock-pin slew (sign-off)
     - 1,906 pins over 60 ps at TT, worst 242.4 ps
     - passes
   * - port buffers
     - 52 inputs without one
     - passes
   * - port registers against the mean arrival, SS
     - 29.0 ps
     - 60.8 ps (``cmd_ready``), 82 of 1,076 over 53.3 ps
   * - RTL proof
     - fails (older synthesis)
     - passes

Also passed on R8: size, structure, design, bench, placement, coverage,
equivalence, mutants, gate-level bench, grid, power (116.2 mW at TT,
estimate), LVS (wiring), DRC (128 of 640 windows), crossings, parasitics,
corners, IR drop (VDD 1.45%, VSS 1.11%, estimate), macros, exceptions,
constraints, sdc and routing (1,131,585 um of wire).

The project's own checks on the same database: scan shift passes on all 8
chains, the four-state reset check and the floorplan and feed-point checks
pass, SLVT is 3.36% of cells and hold buffers 6.43% of cell area. The clock
check fails: spread 155.5 ps at SS and 129.4 ps at FF (at most 60 and 50),
and ``u_match.u_tag1`` is 33.8 ps ahead of the registers at FF (at least 60);
insertion (402.1 ps mean at SS) and clock-pin slew (59.1 ps worst, none over
90 ps) pass.

``make views`` (each corner in a session of its own) wrote the abstract, the
netlist, Liberty and SPEF at SS and FF and both SDCs, and ``make check-views``
passed 10 of 10 items.

What limits A0 now is the clock tree after routing. The tree stage balances
it on placement parasitics to about 50 ps of spread, and the routed clock nets
spread it to 155 ps at SS. Setup, the port-register skew and one SRAM's
advance all follow from it. The next run must measure and balance the tree on
routed clock nets (for example by routing the clock nets before the data and
balancing the gated branches on their global-route parasitics), and then take
the ECO stage through its detailed route.

With the pending rows as they now stand, ``signoff run signoff/rxm.toml --only
slack,clocks,electrical`` on the same database gave OPEN for slack and for
electrical, each failing only on its listed rows. Its clocks check had not
ended when the session closed and was stopped, so the port-skew row is not
yet shown to match.
