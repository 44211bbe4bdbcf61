R18: A0 of the list's spare mend
================================

Run R18 lays out A0 of the RTL of commit 82ad031 (record :doc:`f5_list_spare`)
with the tree stage's register clusters of commit 5784805 (trial C4, record
:doc:`r17_reworked_rtl`). ``make gds THREADS=8`` ran in a clean clone of
commit 82ad031 with an empty build folder. The clone was moved to commit
5784805, whose changes are the tree stage's clusters and documents, while
global placement ran, so the tree stage and every later stage use that
commit's flow. The function checks, a CI run and the bench's helpers shared
the machine with it.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 151,615 cells, 19,539.5 um2 of cells and 15,417.4 um2 of SRAMs (R17:
       150,924 and 19,478.3 um2); core 328.320 x 205.200 um as R17's,
       utilisation 0.519, die 69,695 um2
     - 615 s at 14.2 GB for synthesis, 126 s for the floorplan
   * - global placement
     - 156,340 cells, 22,574.7 um2
     - 2,343 s
   * - detailed placement
     - setup -21.8 ps, hold +13.7 ps (R17: +18.3 and +13.9); 158,793 cells,
       22,778.3 um2, SLVT 3.2%
     - 368 s
   * - clock tree
     - 27,267 register sinks, 684 register clusters and six levels of the
       register tree (R17: 1,262 and seven). Insertion mean 463.0 ps at SS
       (R17: 478.7 ps), spread 46.6 ps at SS and 38.7 ps at FF (R17: 57.9 and
       44.9). SRAM advance at FF 76.2 to 90.2 ps (``u_ovf0`` lowest), at SS
       124.4 to 151.6 ps. Setup -36.7 ps (TNS -579.6 ps), hold -9.4 ps after
       the stage's repair (R17: +1.8 and -20.6); the slew pass sized up 18
       drivers and split 8 nets, with no net left over 72 ps; 180,328 cells,
       25,610.8 um2
     - 2,111 s
R18_TABLE_REST
