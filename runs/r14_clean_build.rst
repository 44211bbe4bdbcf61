R14: ``make signoff`` from an empty build folder at commit cc4cc22
==================================================================

Run R14 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone
of commit cc4cc22, with ``build`` linked to a new empty cache folder, started
at 19:31:56 and left to run to its end, with nothing else run in that folder.
Its flow is that of commit ce8f6e4: R13's flow with the global route of R10
(no SRAM tap repeaters, the last slew pass at 80%). Run G14 (record
:doc:`r13_clean_build`) had shown that this global route stage gives R10's
figures on R13's clock tree; R14 shows the whole chain from synthesis to the
sign-off verdict. While R14 placed and routed globally, trial B3 (record
:doc:`b3_b0_added_cells`) used the rest of the machine; nothing else ran
while R14 routed in detail or signed off.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 116,324 cells, core 307.584 x 192.240 um, utilisation 0.522
     - about 3 min, 79 s
   * - global placement, scan stitch
     - 22,709 scan flops on ``clk_core``, 83 on ``clk_reg``, 8 chains
     - 1,006 s, 80 s
   * - detailed placement
     - setup +19.0 ps, hold +13.7 ps; 1,017 ports each with a buffer
     - 202 s
   * - clock tree
     - ``clk_core`` at SS: mean insertion 431.8 ps, spread 59.1 ps on the
       tree's estimate; 78 gates, 2,499 clones
     - 686 s
   * - global route
     - before repair -90.9 ps; repaired setup +21.7 ps, hold -1.3 ps; no
       overflow; 147,308 cells, 21,379.2 um2
     - 2,167 s, 5.9 GB
   * - detailed route
     - every net routed, 0 DRC markers (49,282 violations after the first
       iteration)
     - 4,467 s, 45.3 GB
   * - ECO (extraction, repair, its own extraction)
     - routed -4.5 / +3.0 ps, 22 slew; 72 flavour swaps; +13.5 / +5.9 ps,
       4 slew
     - 63 s, 176 s, 227 s
   * - final
     - 653,060 fill cells, DEF, netlist, GDS
     - 172 s

The final GDS was written at 22:10:39, 2 h 39 min after the start; the
sign-off run, the own checks, the floorplan check, the feed-point check and
the four-state check ended at 23:04:03, 3 h 32 min after the start. Each
figure up to the routed database is R10's, and each figure of the ECO stage
is T13's (record :doc:`r11_flavour_eco`): setup -4.5 ps on the flow's
extraction after routing, 72 threshold-flavour swaps (15 on slew drivers, 51
on setup paths, 6 on short hold paths), +13.5 ps and +5.9 ps after them,
every one of 148,377 routed nets keeping its wire.

Sign-off
--------

::

  PASS  size, structure, bench, design, placement, coverage, equiv, mutants,
        gatesim, lvs, drc, rtl, crossings, grid, parasitics, slack, corners,
        power, constrained, exceptions, clocks, sdc, macros, ir, routing, goals
  OPEN  electrical   7 of 13 items passed, 985 s
          fail slew/func/SS: 4 pins over; worst sram_clock_buffer_5/A 0.2685 ns (at most 0.15), _144803_/B 0.1516 ns (at most 0.15) [open: ...]
          fail slew/func/TT: 1 pins over; worst sram_clock_buffer_5/A 0.2627 ns (at most 0.15) [open: ...]
          fail slew/func/FF: 1 pins over; worst sram_clock_buffer_5/A 0.26 ns (at most 0.15) [open: ...]
  PASS  slack        36 of 36 items passed, 989 s
  PASS  clocks       16 of 16 items passed, 1892 s
  PASS  ir           2 of 2 items passed, 2080 s
  PASS  routing      5 of 5 items passed, 2693 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rxm (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack and clock items, from the run's report::

  setup/func/SS      0.016373 ns (at least 0), host_wready to host_wstrb[3]$_DFFE_PP_/D
  hold/func/FF       0.005895 ns (at least 0), u_unexpected.buf_data[1][255]$_DFFE_PP_/QN to u_payload.dr_data[255]$_DFF_P_/D
  port_skew/func/SS/clk_core  0.052834 ns (at most 0.05333), u_command.buffer[0][45]$_DFFE_PP_/CLK at 0.455, mean 0.4022; 0 of 1076 port registers over

The shift mode's items are the same (setup +5,458 ps at SS). The lock reads
as not applicable since the clone stood in a cache folder; ``signoff run
signoff/rxm.toml --only lock`` in the checkout passes. The only open check is
slew, under its pending row, with T13's four pins.

.. list-table::
   :header-rows: 1

   * - figure
     - R14 (``make signoff``, commit cc4cc22)
     - R13 (``make signoff``, commit 5e27072)
   * - verdict
     - SIGNOFF OPEN, 26 passed; open: electrical (pending row)
     - SIGNOFF FAIL, 24 passed; failed: slack, clocks
   * - setup WNS at SS
     - +16.4 ps (``host_wready`` to ``host_wstrb[3]``)
     - -1.8 ps (the same path)
   * - hold WNS at FF
     - +5.9 ps (``u_unexpected.buf_data[1][255]`` to
       ``u_payload.dr_data[255]``)
     - +2.6 ps
   * - port registers against the mean arrival (at most 53.3 ps)
     - 52.8 ps at SS, 0 of 1,076 over
     - 61.6 ps, 9 over
   * - data pins over 150 ps at SS
     - 4, worst 268.5 ps (``u_match.u_tag1``'s tap wire), then 151.6 ps
     - 14, worst 187.8 ps
   * - IR drop VDD / VSS, static
     - 1.42% (9.95 mV) / 1.04% (7.26 mV)
     - 1.40% / 1.02%
   * - power at TT on the workload
     - 116.1 mW, estimate
     - 116.2 mW
   * - cells, cell area
     - 147,308, 21,379.2 um2
     - 148,103, 21,458.6 um2
   * - DRC, LVS, router rules
     - pass
     - pass

Own checks
----------

``make signoff``'s own checks::

  SCAN SHIFT PASS (8 of 8 chains)
  ok    clk_core insertion at ss: min 376.4, mean 402.2, max 474.1 ps over 22709 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 97.7 ps, at most 60
  ok    clock-pin slew at ss: worst 59.6 ps, 0 of 22804 pins over 90
  FAIL  clk_core skew at ff: 73.1 ps, at most 50
  FAIL  u_match.u_tag1.u_ram clock advance at ff: 22.0 ps (arrival 226.5 ps), at least 60
  ok    the other eleven SRAMs 69.4 to 117.2 ps ahead at ff
  ok    SLVT 4.03% of cells (5939), at most 32%
  ok    hold buffers 6.38% of cell area (13631 buffers, 1365.0 um2), under 8%

The floorplan check passed 67 of 67, the feed-point check and the four-state
check passed. ``make`` ended with an error, as the own checks failed on the
spread and the SRAM advance; both are pending rows of the project.

Views and picture
-----------------

After the run, ``make views``, ``make check-views`` and ``make
picture-final`` ran in the same folder (23:04 to 23:12). The views are the
abstract, the netlist, a Liberty model and a SPEF at SS, TT and FF (each
corner in a session of its own) and the SDC of each mode; the views check
passed 13 of 13 (1,021 pins and 1,462 timing arc sets in each model). The
models give ``clk_core`` a ``min_clock_tree_path`` of 189.2 ps at SS and
123.7 ps at FF and a ``max_clock_tree_path`` of 465.4 and 303.2 ps (rising).
The picture of the routed database, ``runs/routed_r14_density.png``, is
R10's, as the cells are the same.

What R14 shows
--------------

- ``make signoff`` from an empty folder at commit cc4cc22 gives T13's
  database and T13's verdict: SIGNOFF OPEN, with setup, hold, the port skew,
  DRC, LVS, the router rules and IR drop met, and only slew open under its
  pending row. It took 3 h 32 min, against R13's 4 h 8 min (global route
  2,167 s against 3,317 s, detailed route 4,467 s against 5,186 s).
- The port skew passes by 0.5 ps (52.8 against 53.3 ps at SS). The tree was
  not changed for it; a change to the tree or to the reference register
  moves that figure.
- What stays open is the pending rows: slew (4 pins, one of them the clock
  tap wire of ``u_match.u_tag1``), the register spread (97.7 / 73.1 ps) and
  the SRAM advance of ``u_match.u_tag1`` (22.0 ps). Each has had three or
  more attempts, listed in ``signoff/pending``.

What failed or went unchecked
-----------------------------

- Slew (4 pins over 150 ps at SS), the spread and the SRAM advance miss.
- The lock reads as not applicable in the clone; it was run in the checkout.
- The record check compared nothing, since ``--record`` wrote the figures.

Next
----

- The tap wire of ``u_match.u_tag1``: A0's ECO with ``ECO_ADD_CELLS=1`` adds a
  repeater on it (``split_clock_wires``) and repairs the other three pins;
  with ``ECO_REROUTE=all`` its route is a whole route that fits the machine
  (trial B3). Setup after a whole reroute must be read again, since R8's
  route from scratch lost 40 ps.
- B0 on R14's final database with new cells and ``ECO_REROUTE=all``, with
  the machine to itself for the route.
