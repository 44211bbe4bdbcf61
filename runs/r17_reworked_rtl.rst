R17: A0 of the reworked RTL, up to global routing
=================================================

Run R17 is the first layout of the RTL with the linked overflow beats (record
:doc:`f4_unexpected_links`) and of the tree stage's SRAM clock chains (record
:doc:`c3_sram_clock_chains`). ``make groute THREADS=8`` ran in a clean clone
of commit 8b7af45 with an empty build folder but for the synthesis and
floorplan of the same RTL, copied from another build folder of this machine
(the stamps matched). The clone was pulled to commit 315593e before its
floorplan ran, so every stage after synthesis uses that commit's flow. Later
commits change the bench, documents and sign-off configuration only. A CI run
and the function checks shared the machine with it.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 150,924 cells, 19,478.3 um2 of cells and 15,417.4 um2 of SRAMs (R16:
       117,575 and 15,595.3 um2 of cells); core 328.320 x 205.200 um (R16:
       307.584 x 192.240), utilisation 0.519, die 69,695 um2
     - 677 s for synthesis (in CI's run of the same RTL), 154 s for the
       floorplan
   * - global placement
     - setup -75.9 ps, hold -5.1 ps on estimates; 156,177 cells
     - 2,560 s (R16: 2,035 s)
   * - detailed placement
     - setup +18.3 ps, hold +13.9 ps; 158,692 cells, 22,800.4 um2, SLVT 2.8%
     - 407 s
   * - clock tree
     - 27,258 register sinks. Insertion mean 478.7 ps at SS (R16's tree stage:
       435.0 ps), spread 57.9 ps at SS and 44.9 ps at FF. SRAM advance at FF
       78.1 to 90.3 ps (R16: 71.9 to 80.7), at SS 130.3 to 150.0 ps. Setup
       +1.8 ps, hold -20.6 ps after the stage's repair; the slew pass sized up
       30 drivers and split 12 nets, with no net left over 72 ps; 179,164
       cells, 25,697.6 um2
     - 2,571 s
   * - global route and repair
     - no overflow, no antenna violation. Before repair setup -177.6 ps (TNS
       -124,406 ps) and hold -29.5 ps (R16: -104.2 and -39.5); the setup
       repair started at -230.6 ps on ``rep_data[4]`` and ended at -23.9 ps
       on ``host_wdata[219]`` with 1,392 endpoints still failing (R16: -15.7
       ps), then hold repair on 810 endpoints. Final: setup -24.0 ps, TNS
       -1,379.8 ps, hold +13.5 ps; 181,441 cells, 25,996.5 um2, SLVT 3.5%
     - 5,192 s (R16: 2,797 s)

Setup at global route is 8 ps worse than R16's and the stage took 40 minutes
longer. The worst paths before repair were not traced.

R17 ends at global routing. Its detailed route was stopped 17 minutes in,
when the list's mend of commit 82ad031 (record :doc:`f5_list_spare`) changed
the RTL, and run R18 lays out that RTL instead.

The tree stage's mean insertion is 44 ps above R16's at the same stage: the
core is 7% wider and taller, and the tree has 4,428 more register sinks (the
beat links). R16's routed mean was 29 ps below its tree stage's figure
(406.2 ps). The specification's mean of at most 450 ps at SS is judged after
the route by the own clock check; the tree stage's figure says it may be
missed. The own clock check on the global-route database, with parasitics
from the global route, read::

  FAIL  clk_core insertion at ss: min 471.6, mean 499.7, max 534.0 ps over 27258 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 62.4 ps, at most 60
  FAIL  clk_core skew at ff: 54.3 ps, at most 50
  FAIL  clock-net slew at ss: worst 91.0 ps at clkbuf_leaf_228_clk_core/A, 2 of 43330 pins on 7421 nets over 90, 0 without a slew

and every SRAM at least 90.4 ps ahead at FF. R16's global route had read a
mean of 452.7 ps, and its final database 406.2 ps.

The tree builder's log gives the cause of the extra insertion. It clustered
the 13,624 free registers in 1,262 clusters of about ten (R16: 9,196 in 865)
and, with its stop at 15 sinks a region, built seven levels of the register
H-tree where R16 had six. Trial C4 ran the tree stage of commit 82ad031 on
R17's placed database with clusters of up to 20 registers and 50 um (4
threads, 1,964 s):

.. list-table::
   :header-rows: 1

   * - tree stage
     - R17
     - C4
   * - register clusters, H-tree levels
     - 1,262, 7
     - 684, 6
   * - mean insertion at SS, registers only
     - 470.0 ps
     - 456.1 ps
   * - mean insertion at SS, final
     - 478.7 ps
     - 463.9 ps
   * - spread at SS and FF, final
     - 57.9 and 44.9 ps
     - 47.5 and 42.0 ps
   * - SRAM advance at FF, final
     - 78.1 to 90.3 ps
     - 76.2 to 91.3 ps
   * - balance buffers in front of gates
     - 2,734
     - 4,367
   * - setup and hold after the stage's repair
     - +1.8 and -20.6 ps
     - +7.3 and -10.7 ps

Commit 5784805 makes this the tree stage's setting.
