R19: A0 of the list's spare mend, from an empty build folder
============================================================

Run R19 lays out A0 of the RTL of commit 82ad031 (record :doc:`f5_list_spare`)
with the flow of commit 5784805, as run R18 did (record
:doc:`r18_list_spare`), whose build folder was lost before its detailed
route ended. ``make gds THREADS=8`` ran in a clean clone of commit e8f23f9
with ``build`` linked to an empty cache folder; between commits 5784805 and
e8f23f9 nothing changed in ``rtl/``, ``flow/``, ``constraints/``,
``scripts/``, ``signoff/``, ``design.json`` or the Makefile. Nothing else
large ran on the machine. A swap file of 32 GB was set up on the machine
before the run (not part of the repository), since R18's detailed route
needed more than its 47 GB.

The machine was slower than R18's: the same stages took 1.3 to 2.3 times as
long (synthesis 1,124 s against 615 s, global placement 3,341 s against
2,343 s, the tree stage 2,788 s against 2,111 s).

Stage by stage
--------------

Every figure up to the tree stage equals R18's: the same cell counts, areas,
placed slack, tree and SRAM advances.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 151,615 cells, 19,539.5 um2 of cells and 15,417.4 um2 of SRAMs; core
       328.320 x 205.200 um, utilisation 0.519, die 332.640 x 209.520 um
       (69,695 um2)
     - 1,124 s at 14.2 GB for synthesis, 292 s for the floorplan
   * - scan, global placement, stitching
     - 27,350 scan flops; 156,340 cells, 22,574.7 um2; 8 chains (7 of 3,895
       or 3,896 flops on ``clk_core``, one of 83 on ``clk_reg``)
     - 8 s, 3,341 s, 170 s
   * - detailed placement
     - setup -21.8 ps, hold +13.7 ps; 158,793 cells, 22,778.3 um2, SLVT 3.2%
     - 650 s
   * - clock tree
     - mean insertion 463.0 ps at SS (max 489.2), spread 46.6 ps at SS and
       38.7 ps at FF; SRAM advance at FF 76.2 to 90.2 ps, at SS 124.4 to
       151.6 ps; the slew pass sized up 18 drivers and split 8 nets, none
       left over 72 ps. Setup -36.7 ps (TNS -579.6 ps), hold -9.4 ps after
       the stage's repair; 180,328 cells, 25,610.8 um2
     - 2,788 s
   * - global route and repair
     - no overflow, no antenna violation. Before repair setup -104.1 ps (TNS
       -61,372 ps) and hold -44.3 ps; the setup repair ended at -9.2 ps on
       ``host_bready``, then hold repair on 940 endpoints with 811 buffers.
       Final: setup -9.2 ps, TNS -25.4 ps, hold +13.8 ps; 182,502 cells,
       25,874.4 um2, SLVT 3.6%
     - 4,622 s, 7.4 GB

So through global routing R19 repeats R18 figure for figure: with the thread
count pinned at 8, the flow gave the same cell counts, areas, slack and
clock figures at every stage from the same commit (the databases were not
compared byte for byte). No picture was drawn of R19's global route; the one
in the README is R18's (``runs/groute_r18_density.png``).

Global routing
--------------

The own clock check on the global-route database, with parasitics from the
global route, at SS (``scripts/check_clocks.tcl`` with 2 threads, run while
the detailed route read its pins)::

  FAIL  clk_core insertion at ss: min 455.3, mean 479.9, max 550.1 ps over 27267 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 94.7 ps, at most 60
  FAIL  clock-net slew at ss: worst 139.2 ps at clkbuf_leaf_308_clk_core_regs_column_15/A, 7 of 43641 pins on 8094 nets over 90, 0 without a slew

These are R18's lines to the digit. The SRAM advances at SS read 132.8 ps
(``u_ovf0``) to 160.3 ps (``u_uhdr_lo``). At FF, a check that R18 did not
run (16 passed, 2 failed)::

  FAIL  clk_core skew at ff: 84.6 ps, at most 50
  FAIL  clock-net slew at ff: worst 130.2 ps at clkbuf_leaf_308_clk_core_regs_column_15/A, 7 of 43641 pins on 8094 nets over 90, 0 without a slew

with a mean insertion of 296.7 ps (280.7 to 365.4) and every SRAM 79.9 ps
(``u_desc0``) to 95.9 ps (``u_uhdr_lo``) ahead, against at least 60 ps. The
global route's estimate thus moved the SRAM advances at FF by -5.0 to +8.8
ps from the tree stage's straight-wire figures. The three limits are judged after routing, on the final database:
the insertion and slew after the ECO's clock step, which acts on every clock
net over 81 ps, and the spread, which is a pending row from earlier runs.

Detailed route
--------------

The route stage (``flow/detail_route.tcl``, 8 threads) started at once after
global routing, with the machine's 47 GB and the 32 GB swap file, and with
nothing else running but the two clock checks above in its pin-access phase.
Its first iteration::

  [INFO DRT-0199]   Number of violations = 63879.
  [INFO DRT-0267] cpu time = 07:09:08, elapsed time = 00:57:12, memory = 46123.14 (MB), peak = 47768.23 (MB)

The count is R18's; R18's first iteration took 40.9 minutes. About 6 GB
were in swap at the end of the iteration. The run was stopped in the second
iteration with this record's commit, since the rest of the route and the
ECO's whole second route need more time than was left, so the detailed route,
the ECO, the final database and the sign-off of R19 are still to run. The
router keeps no checkpoint within the stage: the next run of ``make gds``
in the same build folder starts the detailed route again from the global
route's database, which make finds current.
