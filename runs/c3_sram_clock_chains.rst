C3: SRAM clocks through short stages
====================================

Run R16 kept every SRAM at least 62.4 ps ahead of the registers at FF at
global route, but the extraction of its detailed route read ``u_match.u_tag0``
at 48.8 ps and ``u_match.u_tag1`` at 51.5 ps, before the ECO's relay on
``sram_clock_tap_4_clk`` took ``u_tag0`` to 35.9 ps. Run C3 is a trial of the
tree stage that hangs each SRAM on a chain of short stages instead. It ran
``flow/cts.tcl`` and ``flow/global_route.tcl`` of this change on R16's placed
database with ``THREADS=4`` and was not routed in detail.

Cause
-----

R16's tree stage hung each SRAM on one tap wire, or on two where its slew pass
had put a relay halfway, of 66 to 118 um. The wires of ``u_tag0`` and
``u_tag1`` run left along the row under the tag SRAMs through the match logic,
and the route drew them far longer than planned (the routed database, wire
length by layer)::

  sram_clock_tap_4_clk   93 um planned  138.0 um routed, 54 vias, M2 7.3, M3 11.6, M4 50.2, M5 28.4, M6 35.9, M7 4.7
  sram_clock_tap_5_clk   72 um planned  127.4 um routed, 22 vias, M4 5.6, M5 48.2, M6 52.1, M7 21.1
  sram_clock_tap_6_clk  101 um planned  101.4 um routed, M5 94.4
  clock_relay_1_clk      66 um planned   66.3 um routed, M5 63.4

Wire delay and slew grow with the square of the length, so those two wires
read 112.2 and 88.7 ps at SS on the extraction, and the wire of
``sram_clock_tap_4`` alone took 34.2 ps at FF (95.8 ps at its driver, 130.0 ps
at the relay). Straight wires of about 100 um read 42 to 85 ps and those of 66
to 80 um 29 to 55 ps. The ECO then read 112.2 ps on ``sram_clock_tap_4_clk``,
put a BUFx24 relay halfway along it and judged the result on the placement
estimate of the relay's new wires (59.4 ps for ``u_tag0``), where the route
gave 35.9 ps.

Fix
---

Each SRAM now hangs on a chain of BUFx12: one at the tap, one at the pin and
relays between them, at most 50 um apart along an L that runs along the tap's
row and then up or down the SRAM's channel. A chain may start at any pin of a
tap net, which lets the far SRAMs start near the root. The tap is chosen at
22 ps a buffer for 74.3 ps of advance at FF on the stage's estimate, 60 ps
and the 14.3 ps that R16's detailed route took from ``u_tag0`` after global
route. The advance is read once the chains stand, and an SRAM short of the
aim is hung again with its own error in the plan. The ECO puts no relay on an
SRAM's clock path, undoes a driver step there that leaves an SRAM under 60 ps,
and fails where an SRAM stays under 60 ps or a net of such a path over 90 ps.

In C3 the first reading put ``u_ovf0`` and ``u_ovf1`` at 67.5 and 69.2 ps
(one stage from ``clkbuf_3_4_0_clk_core``), and both were hung again from
``clkbuf_2_2_0_clk_core``; the others stood at the first try::

  u_match.u_tag0.u_ram: tap net31704 at clkbuf_0_clk_core, 70.0 ps, 187.7 um, 4 stages, 180.0 ps planned at ff
  u_unexpected.u_ovf0.u_ram: tap clknet_2_2_0_clk_core at clkbuf_2_2_0_clk_core, 134.3 ps, 18.0 um, 1 stages, 193.7 ps planned at ff
  clock tree final: SRAM advance at ff, min 75.5 ps, max 86.0 ps

Figures
-------

Advance at FF and the slowest wire of the SRAM's clock path at SS, its clock
pin apart. The tree stage's figures are on placement parasitics, global
route's on its own estimate (advance by ``scripts/check_clocks.tcl``), and
R16's routed ones on the extraction of its detailed route.

.. list-table::
   :header-rows: 1

   * - SRAM
     - R16 advance: tree, global route, route (ps)
     - C3 advance: tree, global route (ps)
     - R16 slowest wire: global route, route (ps)
     - C3 slowest wire: tree, global route (ps)
   * - ``u_desc0``
     - 73.8, 76.4, 72.5
     - 80.2, 87.4
     - 79.3, 73.0
     - 23.4, 23.6
   * - ``u_desc1``
     - 78.3, 79.7, 74.7
     - 83.1, 87.3
     - 65.8, 61.1
     - 21.3, 24.8
   * - ``u_desc2``
     - 76.8, 85.3, 77.6
     - 78.3, 84.6
     - 35.6, 32.7
     - 23.5, 25.0
   * - ``u_desc3``
     - 80.0, 90.9, 87.1
     - 81.3, 85.9
     - 48.3, 42.3
     - 22.0, 24.9
   * - ``u_tag0``
     - 80.7, 63.1, 48.8
     - 83.8, 78.2
     - 106.7, 112.2
     - 24.7, 57.6
   * - ``u_tag1``
     - 73.4, 62.4, 51.5
     - 77.4, 83.9
     - 71.8, 88.7
     - 25.2, 26.9
   * - ``u_tag2``
     - 78.2, 79.1, 66.2
     - 86.0, 92.3
     - 67.9, 85.3
     - 16.8, 17.2
   * - ``u_tag3``
     - 73.1, 85.5, 82.0
     - 75.5, 85.1
     - 53.5, 46.9
     - 24.9, 26.5
   * - ``u_ovf0``
     - 77.8, 82.9, 78.2
     - 84.6, 90.1
     - 59.8, 57.2
     - 14.6, 15.4
   * - ``u_ovf1``
     - 71.9, 82.3, 71.3
     - 85.7, 91.5
     - 60.5, 72.4
     - 13.6, 13.8
   * - ``u_uhdr_hi``
     - 76.0, 79.9, 72.3
     - 81.2, 86.4
     - 45.0, 54.9
     - 21.4, 23.6
   * - ``u_uhdr_lo``
     - 74.0, 80.3, 81.9
     - 83.8, 89.8
     - 75.9, 55.3
     - 19.8, 21.3

The slowest C3 wire at global route is again on ``u_tag0``'s way left under
the tag SRAMs: ``sram_clock_relay_4_1_clk``, 48 um planned, with 97 um of
guides on M4 and M5 and 57.6 ps at SS. The SRAM clock pins read 28 to 31 ps
at SS (R16 after routing: 43 to 46 ps). The chains hold 44 BUFx12 (R16: 28
buffers on the same paths). At SS the advance is 126.8 to 141.0 ps at the
tree stage and 134.7 to 150.4 ps at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - R16
     - C3
   * - tree: setup / hold after repair
     - +7.9 / -1.0 ps
     - +1.0 / -2.7 ps
   * - tree: ``clk_core`` at SS, mean insertion / spread
     - 435.0 / 51.4 ps
     - 438.6 / 46.4 ps
   * - global route: setup before repair
     - -104.2 ps
     - -129.6 ps
   * - global route: setup / hold after repair
     - -15.7 / +12.2 ps
     - -21.4 / +0.5 ps
   * - global route: clock pins over 90 ps at SS
     - 9, worst 143.9 ps
     - 4, worst 180.6 ps (``clkbuf_6_26__f_clk_core_regs_split_5/A``)
   * - global route: ``clk_core`` spread at SS / FF
     - 84.9 / 70.0 ps
     - 95.5 / 78.1 ps
   * - cells, area after global route
     - 147,669, 21,450.2 um2
     - 147,980, 21,483.1 um2

The tree stage took 2,183 s and 4.9 GB, global route 2,705 s and 6.0 GB, with
no overflow.

The ECO on R16's routed database
--------------------------------

The ECO's repair session of this change ran alone on R16's routed database
and its extraction, into a scratch folder. It read the advances that the
project's clock check reads there (``u_tag0`` 48.8 ps, ``u_tag1`` 51.5 ps),
took ``sram_clock_tap_6`` to BUFx24 in two steps as R16 did, put the two
register-tree relays, and stopped::

  clock relay: none on sram_clock_tap_4_clk, the clock path of u_match.u_tag0.u_ram, left at 112.2 ps at clock_relay_0/A
  clock relay: none on sram_clock_tap_5_clk, the clock path of u_match.u_tag1.u_ram, left at 88.7 ps at clock_relay_2/A
  CHECK FAIL: clock nets on SRAM clock paths left over 90 ps, which take no relay and which no larger driver mended without losing SRAM advance: sram_clock_tap_4_clk 112.2 ps

``make check-sram-advance-bad`` on C3's global-route database read every
SRAM at 75.5 ps or more on placement parasitics, then put ``u_desc0``'s clock
pin on ``clknet_leaf_8_clk_core_regs``, where the guard named it at -8.8 ps.

Not checked
-----------

C3 was not routed in detail, so the advance after the route and the ECO is
not known, and the ECO's undoing of a driver step was not exercised. If the
route takes as much again as R16's largest loss after global route (14.3 ps),
``u_tag0`` ends at 63.9 ps. None of the four clock
pins over 90 ps at global route is on an SRAM's path: they are the inputs of
the slew pass's two driver copies ``clkbuf_6_26__f_clk_core_regs_split_5``
and ``_split_10`` (R16: 143.9 and 139.1 ps) and two leaf buffers at 93.3 ps,
which the ECO's clock step takes. The worse setup at both stages, the lower
hold at global route and the wider spread were not traced.
