R18: A0 of the list's spare mend
================================

Run R18 lays out A0 of the RTL of commit 82ad031 (record :doc:`f5_list_spare`)
with the tree stage's register clusters of commit 5784805 (trial C4, record
:doc:`r17_reworked_rtl`). ``make gds THREADS=8`` ran in a clean clone of
commit 82ad031 with an empty build folder. The clone was moved to commit
5784805, whose changes are the tree stage's clusters and documents, while
global placement ran, so the tree stage and every later stage use that
commit's flow. The function checks, a CI run and bench runs shared the
machine with it, but not its detailed route.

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
   * - global route and repair
     - no overflow, no antenna violation. Before repair setup -104.1 ps (TNS
       -61,372 ps) and hold -44.3 ps (R17: -177.6 and -29.5); the setup
       repair started at -103.7 ps on ``rep_data[4]`` and ended at -9.2 ps on
       ``host_bready`` (R17: -23.9 ps on ``host_wdata[219]``), then hold
       repair on 940 endpoints with 811 buffers. Final: setup -9.2 ps, TNS
       -25.4 ps, hold +13.8 ps; 182,502 cells, 25,874.4 um2, SLVT 3.6%
     - 4,400 s (R17: 5,192 s)

Global routing
--------------

The own clock check on the global-route database, with parasitics from the
global route, at SS::

  FAIL  clk_core insertion at ss: min 455.3, mean 479.9, max 550.1 ps over 27267 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 94.7 ps, at most 60
  FAIL  clock-net slew at ss: worst 139.2 ps at clkbuf_leaf_308_clk_core_regs_column_15/A, 7 of 43641 pins on 8094 nets over 90, 0 without a slew

R17's global route had read a mean of 499.7 ps and a spread of 62.4 ps, and
R16's 452.7 and 84.9 ps; R16's final database then read 406.2 and 82.8 ps.
The worst slew is at the input of a copy of a leaf driver that the tree
stage placed amid loads stranded in a channel between SRAM columns
(``..._column_15``), fed by its driver's net the way round the column. The
ECO's clock step acts on every clock net over 81 ps once the detailed route
is extracted. Which leaves make the late maximum was not traced, and FF was
not checked on this database.

Pictures: ``runs/groute_r18_density.png`` and its small copy, from
``scripts/layout_picture.py`` on the global-route database's DEF (53.6%
density overall).

Detailed route
--------------

The first detailed route, with 8 threads as ``make gds`` runs it, was killed
by the kernel for memory 33 minutes in, at 90% of its first iteration, with
47.8 GB resident by the kernel's count (R16's route peaked at 45.3 GB, on 147,669 cells where R18
routes 182,502). The machine has 47 GB and, until then, no swap. A swap file
of 24 GB was added to the machine (it is not part of the repository) and
``make route THREADS=8`` started again.

The second route went through its first iteration with the swap file: 40.9
minutes, a peak of 47.7 GB by the router's count with about 7 GB in swap, and
63,879 violations left for the later iterations (R16: 22.6 minutes, 43.2 GB
and 48,686). It was still in its second iteration when this record was
written and is left unfinished, so the detailed route, the ECO, the final
database and the sign-off of R18 are still to run. R16's later iterations
took 58 minutes without swap. The ECO's whole reroute routes the same nets
and is likely to need the swap file as well.

End of the run
--------------

R18 ends at its global route. Its build folder and the swap file were on a
machine that the next session did not get back, so neither the second
detailed route nor any checkpoint of R18 remains. Run R19 (record
:doc:`r19_list_spare_repeat`) lays out the same RTL with the same flow from an
empty build folder.
