R15: A0's release build, ``make signoff`` with ``--release`` from an empty build folder
=======================================================================================

Run R15 is A0's candidate for release 1.0: in a clean clone of commit
1de2f52, with ``build`` linked to a new empty cache folder,

::

  make signoff SIGNOFF_ARGS="--record --release" THREADS=8

started at 13:19:13 and left to run to its end, with nothing else run in its
folder. Its sign-off step refused the pair of options (below), and the
release sign-off runs as a second invocation of the same target. Its flow is E2's (record :doc:`e2_a0_eco_mend`): the flow of R14
(record :doc:`r14_clean_build`) up to the routed database, then the ECO with
SRAM tap repeaters, a whole reroute and the mending session. Later commits
add B0's detour session (record :doc:`d1_b0_detours`), which no A0 stage
reads, so at those commits make finds every A0 stage of R15 up to date.

While R15 placed and routed globally, the probes and trial D1 used four
threads beside it; nothing else large ran while it routed in detail.

Stage by stage
--------------

Each figure up to the ECO's repair is R14's or E2's: the same cell counts,
clock tree, slack and ECO changes at every stage. Times are longer where probes shared the
machine.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - ended at
   * - synthesis, floorplan
     - 116,324 cells, core 307.584 x 192.240 um, utilisation 0.522
     - 13:22:54, 13:24:32
   * - global placement, scan stitch, detailed placement
     - 123,560 cells, 18,241.0 um2
     - 13:44:51, 13:46:20, 13:50:13
   * - clock tree
     - ``clk_core`` at SS: mean insertion 431.8 ps, spread 59.1 ps on the
       tree's estimate after the SRAM advance; final 431.0 ps and 57.8 ps;
       setup +15.7 ps, hold -19.4 ps after its repair
     - 14:04:31 (855 s)
   * - global route
     - before repair -90.9 ps; repaired setup +21.7 ps, hold -1.3 ps; no
       overflow; 147,308 cells, 21,379.2 um2
     - 14:52:10 (2,856 s, 5.9 GB)
   * - detailed route
     - every net routed, 0 DRC markers (36,552 violations after the first
       iteration, where R14's log has 49,282)
     - 16:14 (4,939 s, 45.9 GB)
   * - ECO: extraction and repair
     - routed -4.5 / +3.0 ps, 22 slew; 3 SRAM tap repeaters, 45 cells added,
       3 resized, 72 flavour swaps, 1 moved: E2's figures
     - 16:24 (427 s, 6.0 GB)
   * - ECO: whole reroute and its extraction
     - every net routed, 0 DRC markers; +16.3 / +6.1 ps, 0 slew; 147,353
       cells, 21,386.8 um2: E2's figures
     - about 17:56 (5,783 s, 45.7 GB)
   * - ECO: mending session
     - 2 clock buffers in front of port registers swapped, the furthest port
       register 48.0 ps from the mean; 7 flavour swaps in all, every one of
       148,422 routed nets keeping its wire; +16.3 / +6.1 ps
     - about 18:08 (638 s, 11.3 GB)
   * - final
     - 652,801 fill cells, DEF, netlist, GDS
     - about 18:11 (192 s)

R15's final DEF equals E2's byte for byte (the same MD5 sum), so E2's layout
pictures (``runs/routed_e2_density.png`` and its small copy) are R15's as
well: ``scripts/layout_picture.py`` with the arguments of ``make
picture-final`` gave the same files from R15's DEF.


Sign-off
--------

The sign-off step of this make stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` compares the run's main figures with ``runs/signoff.csv``
(within 2%) and so cannot renew that file in the same run. The target went on
to the project's own checks, as it does after any sign-off failure; they gave
E2's figures (scan shift 8 of 8 chains; ``clk_core`` insertion 378.2 to 478.1
ps, mean 403.7 ps; the spread 99.8 ps at SS and 74.6 ps at FF, which fails
under its pending row; SLVT 4.04% of cells; hold buffers 6.38% of cell area).
The floorplan check (67 of 67), the feed-point check and the four-state check
passed.

The release sign-off is the same target in the same folder with
``--release`` alone, ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which
compares R15's figures with E2's rows in ``runs/signoff.csv``. It started at
18:21:19, once the first make had ended, and make ran no stage again: every
stage was up to date. It ended with the session before its verdict, so the
same command ran again at commit 1ec2fd0 (whose A0 stages are those of
1de2f52; make again rebuilt nothing) from 18:51:17 to 19:48:19::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``"release": true`` and the verdict PASS. Every recorded
figure equals E2's row in ``runs/signoff.csv`` (setup 0.016278 ns, hold
0.006146 ns, cell area 21,386.8 um2, wire 1,129,306.6 um, power 116.115 mW,
100,330 timed endpoints), so that file is R15's record as well. Checks that
took longest: routing 2,870 s, IR drop 2,206 s, clocks and constraints
1,946 s; lvs 817 s, drc 838 s (128 of 640 windows, as in E2).

The own checks that follow in the same target gave E2's figures again, and
the target's exit status is 2 because of the clock spread, which fails under
its pending row::

  FAIL  clk_core skew at ss: 99.8 ps, at most 60
  FAIL  clk_core skew at ff: 74.6 ps, at most 50
  ok    SLVT 4.04% of cells (5948), at most 32%
  ok    hold buffers 6.38% of cell area (13631 buffers, 1365.0 um2), under 8%

Scan shift passed on all 8 chains, and the floorplan, feed-point and
four-state checks passed.

Views
-----

``make views THREADS=4`` and ``make check-views`` ran in R15's folder beside
the sign-off run (18:52 to 19:00, at most 2.8 GB a session): abstract, netlist,
Liberty and SPEF at SS, TT and FF, each corner in a session of its own, and
both SDCs. The check read them back, 13 of 13.
