R13: ``make signoff`` from an empty build folder, and T13's whole sign-off
==========================================================================

Run R13 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone
of commit 5e27072, with ``build`` linked to a new empty cache folder, started
at 14:11 and left to run to its end with nothing else started in that folder.
Its flow is that of commit 08843ba (later commits before 5e27072 change only
records): the global route stage of commits d6ea2f6 and d3fa84c (repeaters on
SRAM tap wires over 120 um, a last slew pass at 70% of the limit, no port
delay cells) and the ECO stage by threshold flavours with its extraction in a
session of its own. R11 ran the same global route stage but lost its routed
database; R12 and T13 start from R10's routed database, which has neither
change. R13 is therefore the first run of this flow from synthesis to
sign-off.

T13's sign-off, before R13's
----------------------------

T13 is R10's routed database after the ECO stage of commit 08843ba and the
final stage, made by hand in a folder of its own (record
:doc:`r11_flavour_eco`, "The separate extraction, tried"), where only DRC and
LVS had been run on it. While R13 placed, the whole sign-off run was made on
it (``signoff run signoff/rxm.toml``, without ``--record``, in a clone of
5e27072 whose ``build/rxm`` was T13's folder)::

  PASS  size, design, structure, placement, bench, coverage, equiv, grid,
        crossings, gatesim, parasitics, corners, rtl, mutants, exceptions,
        clocks, constrained, sdc, macros, power, ir, goals, record
  PASS  lvs          7 of 7 items passed, 937 s
  OPEN  electrical   7 of 13 items passed, 1279 s
          fail slew/func/SS: 4 pins over; worst sram_clock_buffer_5/A 0.2685 ns (at most 0.15), _144803_/B 0.1516 ns (at most 0.15) [open: ...]
  PASS  slack        36 of 36 items passed, 1288 s
  PASS  drc          3 of 3 items passed, 1961 s
  PASS  routing      5 of 5 items passed, 3350 s
  SIGNOFF OPEN rxm (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +16.4 ps at SS (``host_wready`` to ``host_wstrb[3]``) and hold +5.9
ps at FF (``u_unexpected.buf_data[1][255]`` to ``u_payload.dr_data[255]``),
as in R12, whose database differs from T13's only in the order of its wires.
The router-rule check, which failed on R12's ordered wires with 51,809
markers, passes. The only open check is slew, under its pending row: the SRAM
clock tap wire of ``u_match.u_tag1`` (268.5 ps) and three pins at 150.5 to
151.6 ps. The lock reads as not applicable since the clone stood in a cache
folder; ``signoff run signoff/rxm.toml --only lock`` in the checkout passes 2
of 2.

T13 is the best A0 database so far. It is not a ``make signoff`` from an empty
build folder: R10's routed database was made by ``make`` at commits be34d0c
and 57cb918, and the ECO and final stages by hand.

R13, stage by stage
-------------------

Synthesis and placement give R10's figures (116,324 cells; placed setup +19.0
ps and hold +13.7 ps), as the inputs and the thread count are the same:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - floorplan
     - 116,324 cells, core 307.584 x 192.240 um, utilisation 0.522
     - 94 s
   * - global placement, scan stitch
     - 22,709 scan flops on ``clk_core``, 83 on ``clk_reg``
     - 1,102 s, 91 s
   * - detailed placement
     - setup +19.0 ps, hold +13.7 ps; 1,017 ports each with a buffer
     - 259 s
   * - clock tree
     - ``clk_core`` at SS: mean insertion 431.8 ps, spread 59.1 ps on the
       tree's estimate; 78 gates, 2,499 clones
     - 833 s
   * - global route
     - before repair -151.1 ps (as R11); setup repair to +5.6 ps (RSZ-0062),
       908 hold buffers, then the last slew pass at 70%: 690 violations, 1,073
       buffers in 602 nets, 103 resized; repaired setup -11.5 ps, hold
       -0.6 ps; no overflow; 148,103 cells
     - 3,317 s, 5.9 GB

The setup repair had reached +5.6 ps; after the 908 hold buffers and the
1,073 buffers of the last slew pass the stage read -11.5 ps. R10, with a last
slew pass at 80% (44 violations), kept +21.7 ps. The stage's log gives no path
for the final figure, so which of the two steps cost the 17 ps was not read.

Detailed route and ECO
----------------------

The detailed route converged as R10's and R11's did (50,193 violations after
the first iteration, 6,507 after the third, then down to 0): every net routed,
no DRC marker, in 5,186 s at a peak of 45.4 GB. On the flow's extraction the
routed database read setup WNS -37.6 ps (TNS -958.0 ps) at SS, hold WNS -0.8
ps at FF and 14 pins over the slew limit, where R10's read -4.5 ps, +3.0 ps
and 22.

The ECO stage swapped 13 slew drivers to SLVT, 556 cells on setup paths to
SLVT in its 8 rounds and 9 cells on 8 short hold paths to a slower flavour,
578 swaps in all, with no cell added, resized or moved and every one of
149,172 routed nets keeping its wire::

  timing routed, extracted: setup WNS -37.6 ps, TNS -958.0 ps at ss; hold WNS -0.8 ps, TNS -0.8 ps at ff
  electrical routed, extracted: 14 slew and 0 capacitance violations
  eco flavours: 556 cells on setup paths to SLVT
  eco flavours: 8 hold endpoints short, 9 cells on their paths to a slower flavour
  eco cells: 0 added, 0 resized, 578 flavour swaps, 0 moved, 0 removed
  timing repaired, extracted: setup WNS -20.7 ps, TNS -144.0 ps at ss; hold WNS 3.4 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 14 slew and 0 capacitance violations

The worst setup path is the one that limits T13: ``host_wready`` to
``host_wstrb[3]``, an input port path whose budget counts from the clock
arrival of the port budgets' reference register. Against T13 (flow
extraction, after the ECO), R13 launches it 19.6 ps later (a reference
arrival of 453.7 ps against 434.1 ps at SS), captures it 1.8 ps later (377.2
against 375.4 ps) and takes 16.4 ps longer from the pin to the register (267.3
against 250.9 ps): -20.7 ps against +13.5 ps. R13's clock tree has T13's
cells and four tap repeaters, which drive SRAMs only; why the reference
register arrives later was not traced (the routes of its branch among the new
cells, or the stage's legalisation moves, are the candidates). The 14 slew
misses are the scan
enable's branches to ``ap_list_key[20..22]`` and ``u_match.aw_tag[32..34]``
(``SE`` pins, up to 187.8 ps) and the inputs of eight buffers (up to 187.7 ps);
the 13 slew swaps did not lower their count, and why each was left was not
read. The tap wire of ``u_match.u_tag1``
is no longer among them.

Sign-off and own checks
-----------------------

``make signoff`` ran to its end: the final stage (650,414 fill cells, GDS),
``signoff run signoff/rxm.toml --record``, the own checks, the floorplan
check, the feed-point check and the four-state check, in 4 h 8 min from the
empty folder. It is the first such run to reach its end on one commit::

  PASS  size, structure, bench, design, coverage, equiv, placement, crossings,
        mutants, gatesim, grid, rtl, power, macros, parasitics, corners,
        constrained, exceptions, sdc, goals
  PASS  drc          3 of 3 items passed, 867 s
  PASS  lvs
  OPEN  electrical   7 of 13 items passed, 1128 s
          fail slew/func/SS: 14 pins over; worst ap_list_key[21]$_DFFE_PP_/SE 0.1878 ns (at most 0.15), load_slew5121/A 0.1877 ns (at most 0.15) [open: ...]
  FAIL  slack        35 of 36 items passed, 1134 s
          fail setup/func/SS: -0.001786 ns (at least 0), host_wready to host_wstrb[3]$_DFFE_PP_/D; 1 of 49671 endpoints miss, by 0.001786 ns in all
  FAIL  clocks       14 of 16 items passed, 1924 s
          fail port_skew/func/SS/clk_core: 0.061565 ns (at most 0.05333), u_command.buffer[0][45]$_DFFE_PP_/CLK at 0.468, mean 0.4064; 9 of 1076 port registers over
          fail port_skew/func/TT/clk_core: 0.054287 ns (at most 0.05333), u_command.buffer[0][45]$_DFFE_PP_/CLK at 0.3619, mean 0.3076; 1 of 1076 port registers over
  PASS  ir           2 of 2 items passed, 2018 s
  PASS  routing
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rxm (not signed off): 24 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (``make signoff``, commit 5e27072)
     - T13 (R10's routed database, this ECO, by hand)
   * - setup WNS at SS, sign-off
     - -1.8 ps, 1 endpoint (``host_wready`` to ``host_wstrb[3]``)
     - +16.4 ps (the same path)
   * - hold WNS at FF, sign-off
     - +2.6 ps (``cmd_data[64]`` to ``u_command.buffer[1][64]``)
     - +5.9 ps
   * - data pins over 150 ps at SS
     - 14, worst 187.8 ps
     - 4, worst 268.5 ps (``u_match.u_tag1``'s tap wire)
   * - port registers against the mean arrival (at most 53.3 ps)
     - 61.6 ps at SS, 9 of 1,076 over
     - passes
   * - clock spread at SS / FF (own check)
     - 92.2 / 70.6 ps
     - 97.7 / 73.1 ps (R12, the same cells)
   * - mean insertion at SS (own check)
     - 406.4 ps
     - 402.2 ps (R12)
   * - least SRAM advance at FF (own check)
     - 68.2 ps (``u_match.u_tag1``)
     - 22.0 ps (``u_match.u_tag1``, R12)
   * - IR drop VDD / VSS
     - 1.40% (9.77 mV) / 1.02% (7.12 mV)
     - passes (R12: 1.42% / 1.04%)
   * - power at TT
     - 116.2 mW, estimate
     - 116.1 mW (R12)
   * - SLVT share, hold-buffer area
     - 3.96%, 6.33%
     - 4.03%, 6.38% (R12)
   * - scan shift
     - 8 of 8 chains
     - 8 of 8 (R12)
   * - DRC, LVS, router rules
     - pass
     - pass

``runs/signoff.csv`` now holds R13's figures, as ``--record`` wrote them.
The own checks failed on the spread (92.2 and 70.6 ps), the floorplan check
passed 67 of 67, the feed-point check passed and the four-state check passed.
The hand-off views of R13's final database were made by hand with the
commands of ``make views`` of commit 2043183 (abstract, and a Liberty model and
a SPEF at SS, TT and FF, each corner in a session of its own); the views check
passed 13 of 13 (1,021 pins and 1,462 timing arc sets in each model). They are
not handed off, since R13 is not signed off.

What R13 shows
--------------

- The flow runs from an empty folder to a sign-off verdict in one ``make``
  command, in about four hours, with the detailed route alone at 45.4 GB.
- R13's global route changes bought what they were made for and cost more
  than they gave. The tap repeater took ``u_match.u_tag1``'s tap wire off the
  slew list and its SRAM to 68.2 ps of advance; but setup fell by 33 ps after
  routing against R10, sign-off misses by 1.8 ps on a host port path, 9 port
  registers fall outside the port skew limit, and 14 pins still miss the slew
  limit. Commit ce8f6e4 takes both changes out, so that the flow up to the
  routed database is R10's again; from R10's routed database this ECO stage
  gave T13, whose sign-off is open on slew alone. That ``make signoff`` has not
  been run from an empty folder at commit ce8f6e4 or later.
- Sign-off read R13's worst setup 18.9 ps better than the flow's extraction
  (-1.8 against -20.7 ps), where on T13 the gap was 2.9 ps (+16.4 against
  +13.5 ps). The launch of the port path counts from the port budgets'
  reference register: sign-off took ``u_match.m2_desc[0][40]`` at 434.8 ps at
  SS, and the flow's choice arrived at 453.7 ps. The flow picks that register
  with both corners loaded and sign-off one corner at a time (a known
  weakness); the ECO therefore spent its setup swaps against a miss that
  sign-off reads as far smaller.

What failed or went unchecked
-----------------------------

- Setup at SS (-1.8 ps, one endpoint) and the port skew (61.6 ps) fail on R13.
- Slew stays open on both databases under its pending row.
- Which of R13's two global route changes cost the setup was not separated:
  that needs two more runs of four hours.
- R13's and T13's sign-off runs read the lock as not applicable, since their
  clones stood in cache folders; ``signoff run --only lock`` in the checkout
  passes.
- T13 is not a ``make signoff`` from an empty folder; its routed database
  comes from R10's folder.

G14: the global route of commit ce8f6e4
---------------------------------------

To see whether the flow of commit ce8f6e4 gives R10's global route again, its
global route stage was run by hand, with ``make``'s command and 8 threads, on
R13's clock tree database (the same as R10's up to that stage)::

  timing global route: setup WNS -90.9 ps, TNS -34700.2 ps at ss; hold WNS -33.5 ps, TNS -620.2 ps at ff
  timing repaired: setup WNS 21.7 ps, TNS 0.0 ps at ss; hold WNS -1.3 ps, TNS -1.3 ps at ff
  cells 147308, area 21379.2 um2, SLVT 5873 (4.0%)
  stage global_route: 2149 s, peak memory 5898 MB

These are R10's figures (before repair -90.9 ps; repaired +21.7 and -1.3 ps;
147,308 cells of 21,379.2 um2). The detailed route, the ECO and sign-off after
it were not run, so that ``make signoff`` at ce8f6e4 gives T13's database is
expected from R10's and T13's runs but not shown.

Next
----

- ``make signoff`` from an empty build folder at commit ce8f6e4 or later,
  whose stages up to the routed database are R10's; from R10's routed
  database this ECO stage gave T13.
- New cells in an ECO with a full detailed route: destroy every wire, keep or
  rebuild the guides, and route the whole block, which the route stage does
  in about 86 minutes at 45.4 GB, where the router's incremental ECO route
  outgrew the machine. That would give B0 the buffers that its 110 ps needs
  and A0 the repeater on ``u_match.u_tag1``'s tap wire, at the price of
  timing the whole block again after the route.
- The tree stage's tap choice, counting a repeater and the detour round the
  column, so that the repeater can come back without costing setup.
