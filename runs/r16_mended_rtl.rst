R16: A0 of the mended RTL
=========================

Run R16 is the first layout of the mended RTL (record :doc:`f3_receive_mends`)
with the clock slew pass of the tree stage (record :doc:`c2_clock_net_slew`).
``make groute THREADS=8`` ran in a clean clone with an empty build folder,
started at commit 258f9b7 and carried to commit 58111dd before its tree stage
(later commits change no stage up to global routing). In a later session the
same clone, pulled to commit cb0fdc5 (whose changes after 58111dd are the
bench's and the records'; make found every stage up to global route up to
date), ran ``make gds THREADS=8`` (detailed route, the ECO and the final
stage), then ``make signoff SIGNOFF_ARGS=--record THREADS=8`` and ``make
views``. Nothing else large ran while it routed in detail or rerouted; the
sign-off run shared the machine with ``make views``, the ECO trials below and
a CI run of its own clone, so its check times are not those of a machine to
itself.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 117,575 cells, 15,595.3 um2 (R15: 116,324 and 15,462.4 um2); core
       307.584 x 192.240 um as before, utilisation 0.524
     - 175 s for the floorplan
   * - global placement, scan stitch, detailed placement
     - 124,528 cells, 18,364.6 um2
     - 2,035 s, 140 s, 426 s
   * - clock tree
     - the slew pass sized up 27 drivers and split 13 nets, none left over
       72 ps on its estimate; ``clk_core`` at SS after the SRAM advance: mean
       insertion 435.6 ps, spread 52.7 ps; setup -621.6 ps before the clock
       gate enables were buffered, -189.9 ps after, +7.9 ps after repair
       (R15: +15.7 ps), hold -1.0 ps
     - 2,761 s (R15: 855 s)
   * - global route
     - no overflow; before repair -104.2 ps (R15: -90.9 ps); repaired setup
       -15.7 ps at ``u_payload.rd_ptr[4]`` (R15: +21.7 ps), hold +12.2 ps;
       one data pin over 150 ps (``wire17213/A``, 325.1 ps); 147,669 cells,
       21,450.2 um2, density 53.6%
     - 2,797 s, 5.9 GB
   * - detailed route
     - every net routed, 0 DRC markers (48,686 violations after the first
       iteration)
     - 4,877 s, 45.7 GB
   * - ECO: extraction and repair
     - routed -34.0 ps, hold +4.7 ps, 42 slew misses; flavour swaps (5 slew
       drivers, 227 setup-path cells to SLVT, 8 hold-path cells slower) gave
       -9.9 ps; clock step and relays (below); repaired -7.9 ps on the
       extraction with placement estimates for the new nets, 19 slew; 43 cells
       added, 3 resized, 246 flavour swaps, 9 moved; 109 nets to route again,
       13 of them clock nets, and every other signal wire taken off
     - 61 s and 555 s, 6.0 GB
   * - ECO: whole reroute and its extraction
     - every net routed, 0 DRC markers; setup +4.3 ps, hold +3.7 ps, 1 slew
       miss (``wire17213/A``, 283.2 ps); 147,712 cells, 21,458.4 um2, SLVT
       6,244 (4.2%)
     - 6,430 s, 45.8 GB
   * - ECO: mending session
     - 84 cells on 58 short hold paths to a slower flavour; hold +4.2 ps,
       setup +4.3 ps; no clock buffer swapped for port skew, the furthest
       port register 37.4 ps from the mean of 434.9 ps; every one of 148,795
       routed nets keeps its wire
     - 592 s, 10.0 GB
   * - final
     - 650,547 fill cells, DEF, netlist, GDS
     - 220 s

The setup repair at global route stopped at -14.5 ps with 1,160 endpoints
still short; R15's stage ended 37 ps better. Its path was not traced at that
stage. With
ideal clocks the worst paths run from the list SRAM's read data through the
list compare to the list walker's next entry (``u_unexpected.scan_ptr[8]``,
-51.8 ps), which the SRAM's clock advance of about 130 ps at SS covers once
the clocks are propagated.

Clock network at global route
-----------------------------

``scripts/check_clocks.tcl`` on the global-route database, with parasitics
from the global route, at each corner:

::

  FAIL  clock-net slew at ss: worst 143.9 ps at clkbuf_6_26__f_clk_core_regs_split_5/A, 9 of 40049 pins on 8168 nets over 90, 0 without a slew
  FAIL  clock-net slew at tt: worst 139.3 ps at clkbuf_6_26__f_clk_core_regs_split_5/A, 7 of 40049 pins on 8168 nets over 90, 0 without a slew
  FAIL  clock-net slew at ff: worst 139.6 ps at clkbuf_6_26__f_clk_core_regs_split_5/A, 7 of 40049 pins on 8168 nets over 90, 0 without a slew
  FAIL  clk_core insertion at ss: min 426.5, mean 452.7, max 511.5 ps over 22830 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 84.9 ps, at most 60
  FAIL  clk_core skew at ff: 70.0 ps, at most 50

The slowest pins are the inputs of two driver copies that the slew pass made
(``..._split_5`` and ``..._split_10``, 143.9 and 139.1 ps at SS), a tap relay
(106.7 ps) and leaf buffers at 93 to 97 ps. The ECO's clock step (larger
driver, then a relay) acts on every clock net over 81 ps on the extraction of
the detailed route. Every SRAM's clock advance at FF is at least 62.4 ps
(``u_match.u_tag1``). Insertion and spread read on the global-route estimate;
R15's read 403.7 ps and 99.8 ps at SS on its extraction.

Pictures: ``runs/groute_r16_density.png`` and its small copy, from
``scripts/layout_picture.py`` on the global-route database's DEF; the final
database's, by ``make picture-final``, are ``runs/routed_r16_density.png``
and its small copy (53.6% density overall).

The ECO on the routed database
------------------------------

On the extraction of the detailed route the worst path ran from
``u_tracker.cpl_pend[13]`` to ``ev_data[16]`` at -34.0 ps: its launch clock
arrived at 501.8 ps and its capture clock at 390.1 ps, 111.7 ps apart, so
the spread of the routed tree (below) makes most of the miss. The next paths
ran from ``query_set[0]`` to ``u_command.state[2]`` (-25.3 ps) and to
``own_clear`` (-15.1 ps). After the flavour swaps the worst paths were input
paths from ``host_wready`` to ``host_wdata`` registers (-9.9 ps), whose
capture clock arrives about 80 ps before the mean.

Six clock nets had a load over the ECO's 81 ps. The clock step sized up
``clkbuf_5_13_0_clk_core_regs`` and the tap driver of SRAM 6 from BUFx12 to
BUFx24 in two steps each, and ``clkbuf_6_45__f_clk_core_regs`` to BUFx16f
(5 steps). The four nets still over 81 ps took a relay halfway toward their
slow loads::

  clock relay eco_clock_relay_046112 on clknet_5_13_0_clk_core_regs: 2 of 4 loads, 134.3 to 26.1 ps at clkbuf_6_26__f_clk_core_regs_split_5/A
  clock relay eco_clock_relay_146113 on sram_clock_tap_4_clk: 1 of 1 loads, 112.2 to 23.3 ps at clock_relay_0/A
  clock relay eco_clock_relay_246114 on clknet_6_26__leaf_clk_core_regs: 4 of 4 loads, 96.4 to 22.8 ps at clkbuf_leaf_212_clk_core_regs/A
  clock relay eco_clock_relay_346115 on sram_clock_tap_5_clk: 1 of 1 loads, 88.7 to 19.3 ps at clock_relay_2/A

The figures after each relay are the estimate of its new wires; the routed
figures are those of the clock check below. The whole reroute then drew every
signal net again and the 13 touched clock nets, and the extraction after it
read setup +4.3 ps with no setup miss, so the repair's -7.9 ps was the
placement estimate of its new nets.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same folder, at
commit cb0fdc5, from 18:07 to 19:13 for the sign-off run::

  FAIL  electrical   7 of 13 items passed, 1396 s
          fail slew/func/SS: 1 pins over; worst wire17213/A 0.2832 ns (at most 0.15)
          fail slew/func/TT: 1 pins over; worst wire17213/A 0.2637 ns (at most 0.15)
          fail slew/func/FF: 1 pins over; worst wire17213/A 0.2547 ns (at most 0.15)
          (the same three in mode shift)
  PASS  slack        36 of 36 items passed, 1407 s
  PASS  clocks       16 of 16 items passed, 2677 s
  PASS  routing      5 of 5 items passed, 3566 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rxm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the gate-level bench (24 of 24 items on R16's
netlist), equivalence with synthesis, the RTL proof, DRC, LVS and IR drop
among them. Figures from the run's report:

- setup +2.7 ps at SS (``host_wready`` to ``host_wdata[165]``), +80.8 ps at
  TT, +118.2 ps at FF;
- hold +4.2 ps at FF (``u_event.g_entry[7].entry[0]`` to
  ``u_event.g_entry[5].entry[0]``, a scan input), +12.5 ps at TT, +20.3 ps at
  SS;
- port skew 35.4 ps at SS, 33.5 ps at TT and 33.0 ps at FF
  (``u_command.buffer[0][62]``), against 53.33 ps;
- register clock-pin slew 42.5 ps at TT, against sign-off's 60 ps;
- IR drop 1.35% on VDD and 0.90% on VSS, static; power 116.2 mW at TT on
  the workload; 147,712 cells, 21,458.4 um2, 1,109,674 um of wire.

The ``rxm`` rows of ``runs/signoff.csv`` are this run's.

Own checks and the clock network
--------------------------------

The same make target went on to the project's own checks on the final
database. Scan shift passed on all 8 chains, the floorplan check (67 of 67),
the feed-point check and the four-state check passed, SLVT was 4.23% of cells
(6,244) and hold buffers 6.08% of cell area (13,034 buffers). The clock
check, on its own extraction of the final database::

  ok    clock-net slew at ss: worst 79.1 ps at clkbuf_leaf_660_clk_core_regs/A, 0 of 40057 pins on 8172 nets over 90, 0 without a slew
  ok    clock-net slew at tt: worst 75.7 ps at clkbuf_leaf_607_clk_core_regs/A, 0 of 40057 pins on 8172 nets over 90, 0 without a slew
  ok    clock-net slew at ff: worst 77.5 ps at clkbuf_leaf_607_clk_core_regs/A, 0 of 40057 pins on 8172 nets over 90, 0 without a slew
  ok    clk_core insertion at ss: min 378.5, mean 406.2, max 461.3 ps over 22830 register leaves, mean at most 450
  FAIL  clk_core skew at ss: 82.8 ps, at most 60
  FAIL  clk_core skew at ff: 62.9 ps, at most 50
  FAIL  u_match.u_tag0.u_ram clock advance at ff: 35.9 ps (arrival 215.0 ps), at least 60
  ok    u_match.u_tag1.u_ram clock advance at ff: 62.3 ps (arrival 188.6 ps), at least 60

Every pin of the clock network is now within the specification's 90 ps at
all three corners: the ECO's clock step took the 9 pins that global route had
read over 90 ps, and the routed nets that its extraction found over 81 ps, to
79.1 ps at most. The spread (82.8 ps at SS and 62.9 ps at FF, where R15 had
99.8 and 74.6 ps) still fails, under its pending row.

One SRAM lost its clock advance. ``u_match.u_tag0`` is clocked through
``sram_clock_tap_4`` (BUFx24 near the root), the tree stage's relay
``clock_relay_0`` and ``sram_clock_buffer_4``, which take its clock about 90
um left and then 87 um up to the SRAM's corner. The ECO's relay on
``sram_clock_tap_4_clk`` (112.2 ps there on the extraction) added one stage
to that path, and its advance at FF is now 35.9 ps, against at least 62.4 ps
for every SRAM at global route. Sign-off's hold at the SRAM inputs passed at
A0's 5 ps uncertainty, but the advance is what the plan keeps for B0's 10 ps.
The same clock check at FF on the detailed route's database, before the
ECO, read ``u_tag0`` at 48.8 ps (arrival 201.8 ps) and ``u_tag1`` at 51.5 ps
(199.1 ps), with the register mean at 250.6 ps (250.9 ps on the final
database). So the route took at least 13.6 ps of ``u_tag0``'s advance and the
ECO another 13.2 ps, through the relay on its tap path; ``u_tag1``'s arrival
came 10.5 ps earlier in the ECO (62.3 ps). The ECO is to run again for the
data slew (below), and it has to keep the SRAMs' advance there: nothing in it
reads the advance now.

The clock path of ``u_tag0`` at FF on the final database, read with the FF
view's SPEF (``make views``) in a session of its own, arrival at each output::

  clkbuf_0_clk_core/Y       BUFx12   83.6 ps
  sram_clock_tap_4/Y        BUFx24  101.9 ps  (+18.3)
  eco_clock_relay_146113/Y  BUFx24  133.6 ps  (+31.8)
  clock_relay_0/Y           BUFx12  181.0 ps  (+47.3, 16.9 fF)
  sram_clock_buffer_4/Y     BUFx6f  223.8 ps  (+42.9, 25.2 fF)
  u_match.u_tag0.u_ram/clk          227.9 ps

``u_tag1``'s path has the same stages and arrives at 200.0 ps: its relay
stages take 22 ps each, where ``u_tag0``'s last two, which drive the wires
across to the SRAM's column and up its side, take 47 and 43 ps. The hold of
``u_tag0``'s input ``addr_in[7]`` from ``u_match.m0_set[7]`` on the same
reading has 69.5 ps of slack over the view's 50 ps hold time and A0's 5 ps
uncertainty.

A trial step for the ECO, run in the repair session alone on R16's routed
database into a scratch folder and not kept: after the clock relays, each
SRAM whose advance at FF read under 75 ps (the session's early arrivals,
with both corners loaded) took the weakest buffer of its own clock path one
size up, and the advances were read again, until none was under or every
buffer was at BUFx24. It made 68 steps and left 8 of the 12 SRAMs under 75
ps; the advances moved up and down by a few picoseconds from step to step
(``u_tag0``: 59.4, 54.7, 57.7, 56.3, 59.6, 70.0, 66.4 and 64.0 ps), since a
larger buffer loads the stage before it as much as it speeds its own. The
session read ``u_tag0`` at 59.4 ps before any step, with the relay's new
nets on placement estimates, where the routed database gives 35.9 ps: the
estimate of the relay's wires is far faster than their route. Sizing alone
does not restore the advance; the placement of the tap path's relays, and
reading the advance on the routed extraction, are what the next attempt has
to take up.

The data slew miss and its mend
-------------------------------

``wire17213`` is the buffer of the input port ``cmd_data[2]``: a BUFx10
that was already the net's only load in the global placement database (at
(77.5, 174.0) um there), before the detailed placement stage buffers the
ports; after that stage it stands at (69.8, 173.9) um, 97 um left of and 23
um below the port's pin at (166.3, 196.5) um. That stage's ``buffer_ports``
inserted 450 input buffers and none on this net, and the project's port check
counts a net's single buffer as the port's own, so no buffer was put at the
pin. Port nets
are then held, so that repair keeps each port's buffer, and every repair
stage left the net alone: the port's driving cell (BUFx4 in the SDC) drives
the whole wire. The global route stage read 325.1 ps there and the ECO's
extraction 283.2 ps. ``cmd_data[0]`` and ``cmd_data[3]`` have the same
pattern (82 um and 43 um) and stay under the limit.

Commit 9fd5502 gives the ECO's repair session a step for this: each port
whose net has a pin over the revision's data limit less the slew margin (135
ps in A0, 93.5 ps in B0) gets a buffer of its port buffer's size at the
port's pin, and the port net is held again. The repair session alone, run on
R16's routed database with that commit's ``flow/eco.tcl`` into a scratch
folder (its route not run), gave::

  port relay eco_port_relay_046116 on cmd_data[2] at (166.3, 196.5): 283.5 to 13.8 ps, its buffer wire17213
  port relay eco_port_relay_146117 on evt_data[46] at (145.0, 196.5): 138.0 to 64.7 ps, its buffer output29377
  eco cells: 45 added, 3 resized, 246 flavour swaps, 9 moved, 0 removed

The figure after each relay is the port net's; the relay's own wire to the
far buffer is estimated from placement until the route. Setup and hold after
the repair were those of the run without the step (-7.9 ps and +4.7 ps on
that estimate). The ECO stage is to run again from R16's routed database
with this step, followed by A0's sign-off.
