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

The database of global routing is kept in the build folder. The detailed
route, the ECO and the sign-off follow in this record. Setup at global route
is 8 ps worse than R16's and the stage took 40 minutes longer; the worst
paths before repair were not traced at this point, and their cause is the
first thing to read before the detailed route.

The tree stage's mean insertion is 44 ps above R16's at the same stage: the
core is 7% wider and taller, and the tree has 4,428 more register sinks (the
beat links). R16's routed mean was 29 ps below its tree stage's figure
(406.2 ps). The specification's mean of at most 450 ps at SS is judged after
the route by the own clock check; the tree stage's figure says it may be
missed.
