R17: A0 of the reworked RTL, up to the clock tree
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

Global routing was running when this record was written; its figures, the
detailed route, the ECO and the sign-off follow in this record.

The tree stage's mean insertion is 44 ps above R16's at the same stage: the
core is 7% wider and taller, and the tree has 4,428 more register sinks (the
beat links). R16's routed mean was 29 ps below its tree stage's figure
(406.2 ps). The specification's mean of at most 450 ps at SS is judged after
the route by the own clock check; the tree stage's figure says it may be
missed.
