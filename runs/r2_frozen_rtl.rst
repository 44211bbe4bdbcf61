R2: back end of the frozen RTL
==============================

Run R2 takes the P6 placement (the RTL freeze of commit 60ab29d with the
synthesis of commit 20b01b1, one tie cell for each constant bit) through the
back end of commit 690b704 with ``make final`` and 8 threads. The P6 placement
met setup at SS with +4.8 ps and hold at FF with +4.9 ps, in both modes.

What the clock-tree stage reported::

  gated branches: 0 buffers at the register root, 379 in front of 800 gates, 3 rounds
  timing clock tree: setup WNS -158.8 ps, TNS -20875.8 ps at ss; hold WNS -87.5 ps, TNS -39756.9 ps at ff
  timing enables buffered: setup WNS -43.4 ps, TNS -7242.0 ps at ss; hold WNS -87.5 ps, TNS -39754.5 ps at ff
  [INFO RSZ-0032] Inserted 5555 hold buffers.
  timing repaired: setup WNS 3.1 ps, TNS 0.0 ps at ss; hold WNS -0.6 ps, TNS -0.7 ps at ff
  clock tree final: clk_core at ss, 22584 flops, insertion mean 430.8 ps, max 510.9 ps, skew 108.3 ps
  clock tree final: clk_core at ff, 22584 flops, insertion mean 264.1 ps, max 326.4 ps, skew 81.0 ps
  clock tree final: SRAM advance at ss, min 95.9 ps, max 125.5 ps
  clock tree final: SRAM advance at ff, min 63.6 ps, max 74.0 ps
  cells 131162, area 18918.5 um2, SLVT 4530 (3.5%)
  stage cts: 811 s, peak memory 4397 MB

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup WNS at SS after repair (ps)
     - +4.5
     - +3.1
   * - hold WNS at FF after repair (ps)
     - -6.1
     - -0.6
   * - hold buffers inserted at the tree
     - 8,551
     - 5,555
   * - spread of the ``clk_core`` register arrivals, SS / FF (ps)
     - 90.9 / 91.1
     - 108.3 / 81.0
   * - SRAM advance at FF (ps)
     - 62.8 to 74.7
     - 63.6 to 74.0

``make own-checks`` on the clock-tree database gave the same clock figures,
the scan shift passed on all eight chains, the SLVT share was 3.45% of cells
and the hold buffers 3.71% of cell area (9,625 buffers, 701.7 um2). It failed
on the ``clk_core`` insertion delay at SS and the spread at SS and FF.

The tree again meets the SRAM advance and misses the planned spread and
insertion delay.

Global route
------------

The global route of the first attempt was stopped by the end of a session and
was run again from the clock-tree database with the back end of commit
7374c9b (the same stage scripts as 690b704). It took 2,509 s::

  overflow first: 0
  timing global route: setup WNS -93.9 ps, TNS -64512.5 ps at ss; hold WNS -54.7 ps, TNS -17230.9 ps at ff
  [INFO RSZ-0038] Inserted 498 buffers in 281 nets.
  [INFO RSZ-0032] Inserted 1195 hold buffers.
  overflow timing: 0
  antenna violations: 0
  timing repaired: setup WNS -0.4 ps, TNS -0.4 ps at ss; hold WNS 4.6 ps, TNS 0.0 ps at ff
  cells 133538, area 19129.8 um2, SLVT 4737 (3.5%)

Setup on the global route's parasitics started 36 ps worse than in R1 (-93.9
against -58.2 ps), and repair left one endpoint 0.4 ps short.

Where the spread comes from
---------------------------

The register arrivals of the clock-tree database at SS lie mostly between 402
and 470 ps. The tail above 490 ps is two groups. The 32 latest registers
(491.7 to 510.9 ps) are the ``s1_data`` and ``s2_data`` stages of
``u_payload.u_delay``, clocked by the original gate of a split clock gate. The
gate kept its first group of registers but stayed where the placer had put it,
amid all of its registers, so it drove that group 127 um away through two
repair buffers. The rest of the tail (up to 493.5 ps) is registers of the
wildcard entries behind their own gates. Commit 6291440 moves a split gate to
the centre of the group that it keeps.

Detailed route, final database and sign-off
-------------------------------------------

The first detailed route died at 40% of its first pass when the machine ran
out of memory beside other jobs (the kernel ended it at 33.9 GB). Alone, it
took 4,707 s and peaked at 43.8 GB::

  [INFO DRT-0199]   Number of violations = 43306.   (pass 0)
  [INFO DRT-0199]   Number of violations = 6535.    (pass 1)
  [INFO DRT-0199]   Number of violations = 4935.    (pass 2)
  [INFO DRT-0199]   Number of violations = 15.      (pass 4)
  [INFO DRT-0199]   Number of violations = 0.
  antenna violations: 0
  routed: every net

The final stage placed 729,861 fill cells and wrote the database, DEF,
netlist and GDS in 209 s. ``make signoff SIGNOFF_ARGS=--record`` ran at
commit 05d58b4 from a separate checkout, on the stage databases of this run,
whose inputs hashed equal to that commit's; no stage was rebuilt from an empty
folder for it. The whole ``signoff run`` took 53 minutes::

  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 901 pins over; worst u_payload.fifo_data[3631]$_DFF_P_/CLK 0.2587 ns (at most 0.15)
          fail port_buffers: 52 ports meet logic with no buffer or pad between: cmd_data[0], ...
  FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.015687 ns (at least 0), u_ingress.final_q$_SDFF_PN0_/QN to end_reason[0]$_SDFF_PN0_/D; 90 of 47646 endpoints miss, by 0.3688 ns in all
          fail hold/func/FF: -0.009171 ns (at least 0), res_wild$_DFFE_PP_/QN to u_tracker.g_slot[7].loc_q[8]$_DFF_P_/SI; 117 of 47642 endpoints miss, by 0.3008 ns in all
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 242.38 ps (at most 60), u_payload.fifo_data[3631]$_DFF_P_/CLK; 1906 of 22668 pins over
  FAIL  rtl          4 of 6 items passed
          fail registers: 12039 of 21168 registers' next states differ from the RTL
  SIGNOFF FAIL rxm (not signed off): 23 passed; failed: rtl, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout of that run had no locked files beside it, so lock was not
applicable there; ``signoff run --only lock`` in the main checkout passed.
Its pending list did not yet hold the rows for the four failed checks, which
were added after the run. The first record of ``runs/signoff.csv`` was
written by this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS, func
     - -15.7 ps, 90 endpoints, -369 ps in all
   * - hold at FF, func and shift
     - -9.2 ps, 117 endpoints, -301 ps in all
   * - setup at SS, shift
     - +5,499 ps
   * - port registers against the mean arrival (``clk_core``)
     - 24.9 ps at SS, 29.0 ps at FF (at most 53.3 ps)
   * - clock-pin slew at TT
     - 242.4 ps, 1,906 of 22,668 pins over 60 ps
   * - slew at SS
     - 901 pins over 150 ps, 461 of them clock pins
   * - IR drop (VDD, VSS)
     - 1.28%, 0.86% (at most 3%)
   * - power at TT on the workload
     - 105.6 mW, 60.8 mW of it in the SRAMs
   * - DRC
     - 0 judged markers on 128 of 640 windows; 49,974 markers in 17 rules that stock blocks break too
   * - LVS
     - no shorts, no opens among 134,670 nets; the kit has no LVS deck, so only wiring was traced
   * - utilisation
     - 58.9% of the core, 133,538 cells, 19,129.8 um2

Worst paths of each mode and corner, as the slack check gave them:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - func, SS
     - -15.7
     - ``u_ingress.final_q`` to ``end_reason[0]``
     - +1.2
     - ``u_unexpected.buf_data[245]`` to the scan input of ``u_payload.dr_data[208]``
   * - func, TT
     - +93.8
     - ``host_wready`` to ``host_wdata[195]``
     - +0.3
     - ``u_unexpected.buf_data[237]`` to the scan input of ``u_tracker.g_slot[1].wb_rem_q[20]``
   * - func, FF
     - +136.3
     - ``host_wready`` to ``host_wdata[195]``
     - -9.2
     - ``res_wild`` to the scan input of ``u_tracker.g_slot[7].loc_q[8]``
   * - shift, SS
     - +5,498.7
     - ``evt_ready`` to the enable of ``u_event.g_entry[1].u_gate.u_icg_44``
     - +1.2
     - as func
   * - shift, TT
     - +5,627.9
     - as shift, SS
     - +0.3
     - as func
   * - shift, FF
     - +5,698.8
     - as shift, SS
     - -9.2
     - as func

The worst setup path runs from ``u_ingress.final_q`` through the CRC compare
to ``end_reason[0]``. Its launch register is clocked 62 ps after the capture
register, from another branch of the tree, and 31 ps of that come back as
reconvergence pessimism. The worst hold path at FF ends on the scan input of
``u_tracker.g_slot[7].loc_q[8]``, the shift path from its neighbour in the
chain. On
the global route's own estimate, repair had left setup at -0.4 ps and hold
at +4.6 ps, so extraction moved both by 9 to 15 ps.

The clock-pin slews are all behind clock gates that drive up to 24
registers with no buffer, and the worst are the FIFO bank of
``u_payload``. The data-pin slews are nets whose extracted load is above the
global route's estimate. The flow inserts no buffer at the ports, and 52
inputs were left without one.

The rtl check failed because synthesis named arrays as flat vectors,
reshaped some memories and recoded the state machines, so the proof found no
partner for 1,595 RTL registers. Commit 8aa0fee maps arrays word by word as
written and keeps the state machines; its netlist passed rtl (7 of 7 items,
34 of 70,419 points resting on random cycles) in a separate run of
``signoff run --only rtl,equiv`` on the linked netlist. Run R3 carries it.

The own checks of ``make signoff`` on the final database, with extracted
parasitics::

  SCAN SHIFT PASS                     (8 chains, 3,226 or 3,227 flops each, and 84 on clk_reg)
  FAIL  clk_core insertion at ss: min 378.4, mean 403.6, max 494.2 ps over 22584 register leaves, mean about 300
  FAIL  clk_core skew at ss: 115.8 ps, at most 30
  FAIL  clk_core skew at ff: 77.1 ps, at most 30
  ok    u_unexpected.u_ovf0.u_ram clock advance at ff: 65.6 ps (arrival 184.5 ps), at least 60   (the least of 12)
  ok    SLVT 3.55% of cells (4737), at most 32%
  ok    hold buffers 4.37% of cell area (11457 buffers, 835.2 um2), under 8%
  67 passed, 0 failed                 (floorplan and scan structure)
  power_sources: PASS
  XCHECK PASS

Routed layout (M2 to M7, with the first metal and the fill left out):

.. image:: routed_r2.png
