Runs
====

Each row is a run of the flow. Slack figures are at the last stage reached,
with 5% OCV and 32 ps of setup uncertainty at SS and 5 ps of hold uncertainty
at FF. Placement rows have ideal clocks and placement parasitics; the clock
tree row has propagated clocks. Overflow and DRC counts need a routed design.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 8 8 12 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - S1
     - 64a70de
     - synthesis, ``WILDCARD_DEPTH`` 4
     -
     -
     -
     -
     -
     - 14,890
     - 114,402
   * - P1
     - 64a70de
     - detailed placement, ``WILDCARD_DEPTH`` 8
     - -64.3 (func), +5530 (shift)
     - -1121 (func), 0 (shift)
     - +5.0
     - not run
     - not run
     - 18,624
     - 125,520
   * - P2
     - 31d6257 with the age compare of 96a1a3b
     - detailed placement
     - -8.5 (func), +5591 (shift)
     - -184.5 (func), 0 (shift)
     - +4.8
     - not run
     - not run
     - 17,650
     - 117,582
   * - P3
     - 96a1a3b
     - detailed placement
     - +0.7 (func), +5606 (shift)
     - 0 (func), 0 (shift)
     - +4.9
     - not run
     - not run
     - 17,954
     - 120,369
   * - P4
     - 8c342c2
     - detailed placement
     - +3.2 (func), +5626 (shift)
     - 0 (func), 0 (shift)
     - +4.5
     - not run
     - not run
     - 17,850
     - 119,211
   * - P5
     - e4af05c
     - detailed placement
     - +3.4 (func), +5534 (shift)
     - 0 (func), 0 (shift)
     - +4.6
     - not run
     - not run
     - 17,796
     - 118,689
   * - R1
     - P5 with the back end of 99e2a47
     - global route, repaired; stopped on its supply check
     - 0.0 (func)
     - 0 (func)
     - +4.7
     - 0
     - not run
     - 19,105 (clock tree)
     - 130,697 (clock tree)
   * - P6
     - 60ab29d (RTL freeze) with the flow of 20b01b1
     - detailed placement
     - +4.8 (func), +5633 (shift)
     - 0 (func), 0 (shift)
     - +4.9
     - not run
     - not run
     - 17,589
     - 118,915
   * - R2
     - P6 with the back end of 690b704 to 05d58b4
     - sign-off run on the final database
     - -15.7 (func), +5,499 (shift)
     - -369 (func)
     - -9.2
     - 0
     - 0
     - 19,130
     - 133,538
   * - R3
     - 132a0de (synthesis of 8aa0fee, moved clock gates)
     - global route, repair not converged
     - -23.2 (func)
     - -578 (func)
     - -67.2
     - 0
     - not run
     - 19,666
     - 137,496
   * - R4
     - R3 placement with the clock tree of 579c930
     - global route, repaired
     - -3.0 (func)
     - -15.5 (func)
     - -1.6
     - 0
     - not run
     - 20,264
     - 138,918
   * - R5
     - cc3e433, from an empty build folder
     - global route, setup pass; stopped in the hold pass
     - -46.1 (func, flow SDC)
     -
     -
     - 0
     - not run
     -
     - 144,978 after the tree
   * - R6
     - 5ef2acb, from an empty build folder
     - global route, repaired
     - -17.5 (flow SDC)
     -
     - +6.4
     - 0
     - not run
     - 21,234
     - 146,449
   * - R7
     - 777715d, from an empty build folder
     - global route, repaired
     - +6.2 (flow SDC)
     - 0
     - +8.3
     - 0
     - not run
     - 21,352
     - 147,245
   * - R8
     - e1ecf1e, R7's stages through global route reused
     - sign-off run on the routed database (ECO stage not run)
     - -18.2 (func), shift met
     - -203 (func)
     - met
     - 0
     - 0
     - 21,352
     - 147,245

   * - R9
     - f74e678 (placement at bd0da07), from an empty build folder
     - detailed route, stopped at iteration 21
     - +1.1 (flow SDC, global route)
     - 0
     - +2.5
     - 0
     - 208 markers, not converging
     - 21,353
     - 147,229
   * - R10
     - 57cb918 (placement at be34d0c), from an empty build folder
     - ``make signoff`` to the ECO stage (its route out of memory); final stage and sign-off run by hand on the routed database
     - -1.6 (func), shift met
     - -3.1 (func)
     - -3.3 (one endpoint, both modes)
     - 0
     - 0
     - 21,379
     - 147,308

   * - R11
     - d6ea2f6 to 2c097d9 (R10's folder, stages to the clock tree reused by content)
     - ``make signoff`` to the ECO stage; the routed database was lost and rebuilt, and its final database has 610 nets without wires
     - -35.9 (flow extraction, before the ECO)
     - -1,491.7 (flow extraction)
     - +1.0 (flow extraction)
     - 0
     - 0
     - 21,467
     - 148,184
   * - R12
     - 431bdc8, by hand on R10's routed database
     - ECO stage, final stage and sign-off run
     - +16.4 (func), shift met
     - 0
     - +5.9 (both modes)
     - 0
     - 0 in the router; sign-off DRC and LVS fail on the GDS (ordered wires)
     - 21,379
     - 147,308
   * - T13
     - 08843ba, by hand on R10's routed database
     - ECO stage, final stage and sign-off run
     - +16.4 (func), shift met
     - 0
     - +5.9 (both modes)
     - 0
     - 0; sign-off DRC, LVS and router rules pass
     - 21,379
     - 147,308
   * - R13
     - 5e27072, ``make signoff`` from an empty build folder
     - sign-off run and own checks
     - -1.8 (func, 1 endpoint), shift met
     - -1.8
     - +2.6 (both modes)
     - 0
     - 0; sign-off DRC, LVS and router rules pass
     - 21,459
     - 148,103
   * - R14
     - cc4cc22, ``make signoff`` from an empty build folder
     - sign-off run (SIGNOFF OPEN, slew pending) and own checks
     - +16.4 (func), +5458 (shift)
     - 0
     - +5.9 (both modes)
     - 0
     - 0; sign-off DRC, LVS and router rules pass
     - 21,379
     - 147,308
   * - B2
     - 5e27072, B0's stage by hand on T13
     - B0 ECO and final stage; sign-off stopped at 1,568 s
     - +16.4 (func)
     - 0
     - +2.6 (B0's 10 ps uncertainty)
     - 0
     - not run
     - 21,379
     - 147,308
   * - B3
     - cc4cc22, B0's stage with ``ECO_ADD_CELLS=1`` by hand on T13
     - B0 repair; whole reroute (``ECO_REROUTE=all``), extracted
     - -23.8 (func, flow extraction)
     - -55.4
     - -2.1 (B0's 10 ps uncertainty)
     - 0
     - 0 (router)
     -
     - 148,651
   * - E1
     - 886958e, ``make eco`` and ``make final`` with new cells and a whole
       reroute, in a copy of R14's build folder
     - A0 ECO, final and sign-off run (SIGNOFF FAIL: routing, 1 M3 corner-spacing marker; clocks, port skew 0.015 ps over)
     - +16.1 (func), +5461 (shift)
     - 0
     - +6.0 (both modes)
     - 0
     - 0 (router); sign-off DRC and LVS pass, router rules 1 marker
     - 21,386
     - 147,351
   * - B4
     - 1c907c9, ``make b0`` with new cells and a whole reroute on E1
     - B0 ECO, final and sign-off run (SIGNOFF FAIL on slack (hold) and electrical, ``--only slack,electrical,clocks``)
     - +14.5 (func)
     - 0
     - -0.2 (B0's 10 ps uncertainty)
     - 0
     - 0; sign-off DRC not run
     - 21,610
     - 149,266
   * - E2
     - aa8bc7e, ``make final`` (ECO with SRAM tap repeaters, whole reroute, mending session) on R14's route
     - sign-off, SIGNOFF PASS
     - +16.3 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 21,387
     - 147,353
   * - B5
     - aa8bc7e, ``make b0`` on E2
     - B0 ECO and final; sign-off ``--only slack,electrical`` (slew open, 91 pins)
     - +6.1 (sign-off, B0's constraints)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 21,765
     - 150,541
   * - D1
     - 93a530f, B0's detour session and the ECO's repair session on E2 (no route)
     - B0 ECO repair, on its estimate
     - +6.1 (B0's constraints)
     - 0
     - +3.1
     - 0 (global route)
     - not run
     -
     - 296 repeaters and 2,900 cells added
   * - R15
     - 1de2f52, ``make signoff SIGNOFF_ARGS="--record --release"`` from an empty build folder
     - final (E2's DEF byte for byte); ``--record`` with ``--release`` refused (SIGNOFF ERROR); then ``SIGNOFF_ARGS=--release`` alone at 1ec2fd0: SIGNOFF PASS, 29 checks, the release of A0
     - +16.3 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 21,387
     - 147,353
   * - B6
     - 1ec2fd0, ``make b0`` on R15 in R15's folder (two passes with the detour session)
     - B0 ECO and final; ``make signoff-b0 SIGNOFF_ARGS=--record``: SIGNOFF OPEN, 28 passed, slew open at SS (3 pins, worst 117.4 ps); share check 3.26%, hold buffers 6.26%
     - +4.4 (sign-off, B0's constraints)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 21,817
     - 151,055
   * - R16
     - 258f9b7 to 58111dd, ``make groute`` from an empty build folder, mended
       RTL; cb0fdc5, ``make gds`` and ``make signoff`` in the same folder
     - sign-off: SIGNOFF FAIL, 27 passed, one data pin over 150 ps
       (283.2 ps); every clock-network pin within 90 ps (79.1 ps at SS);
       spread 82.8 ps at SS. Global route: -15.7 ps, 9 clock pins over 90 ps
     - +2.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 21,458
     - 147,712
   * - C2
     - dc84771 with a first version of the tree's slew pass
     - global route, no overflow; 7 clock pins over 90 ps (152.5 ps)
     - -23.3
     - -1,735.8
     - +11.6
     - 0
     - not run
     - 21,296
     - 146,526
   * - C3
     - fda7b04 with the SRAM clock chains, tree and global route on R16's
       placed database
     - global route, no overflow; SRAM advance at FF at least 78.2 ps, SRAM
       clock wires at most 57.6 ps at SS; 4 clock pins over 90 ps (180.6 ps)
     - -21.4
     - -775.7
     - +0.5
     - 0
     - not run
     - 21,483
     - 147,980
   * - R17
     - 8b7af45 (RTL) and 315593e (flow), ``make groute``, reworked RTL
     - global route, no overflow; at the tree stage SRAM advance at FF at
       least 78.1 ps and mean insertion 478.7 ps at SS
     - -24.0
     - -1,379.8
     - +13.5
     - 0
     - not run
     - 25,997
     - 181,441

   * - C4
     - 82ad031 with register clusters of up to 20, tree stage on R17's
       placed database
     - clock tree; mean insertion 463.9 ps at SS, spread 47.5 ps at SS,
       SRAM advance at FF at least 76.2 ps
     - +7.3
     - 0.0
     - -10.7
     - not run
     - not run
     - 25,675
     - 180,300
   * - R18
     - 82ad031 (RTL) and 5784805 (flow), ``make gds``, the list's spare mend
     - global route, no overflow; at the tree stage mean insertion 463.0 ps
       at SS and SRAM advance at FF at least 76.2 ps; the first detailed
       route killed for memory
     - -9.2
     - -25.4
     - +13.8
     - 0
     - not run
     - 25,874
     - 182,502
   * - R19
     - e8f23f9 (RTL of 82ad031, flow of 5784805), ``make gds`` from an empty
       build folder, a repeat of R18
     - global route with R18's figures at every stage; detailed route stopped
       in its second iteration (63,879 violations after the first, 47.8 GB)
     - -9.2
     - -25.4
     - +13.8
     - 0
     - not run
     - 25,874
     - 182,502

Records: :doc:`p1_first_placement`, :doc:`s1_cell_count`, :doc:`p2_age_compare`,
:doc:`p3_placement`, :doc:`r1_first_route`,
:doc:`r2_frozen_rtl`, :doc:`r3_mended_synthesis`, :doc:`r4_gate_clusters`,
:doc:`r5_margins_port_buffers`, :doc:`r8_list_compare` (R6 to R8),
:doc:`f1_unlink_writeback`, :doc:`f2_list_compare`, :doc:`b1_b0_trial_r2`,
:doc:`c1_clock_detours` (trials on R8's clock tree, and R9),
:doc:`r10_column_loads` (R10), :doc:`r11_flavour_eco` (R11, R12 and T13's
ECO), :doc:`r13_clean_build` (R13, T13's sign-off and G14), :doc:`r14_clean_build` (R14), :doc:`b2_b0_trial_t13`
(B2), :doc:`b3_b0_added_cells` (B3), :doc:`e1_a0_eco_new_cells` (E1),
:doc:`b4_b0_on_e1` (B4), :doc:`e2_a0_eco_mend` (E2), :doc:`b5_b0_on_e2` (B5),
:doc:`d1_b0_detours` (D1 and the probes on B5), :doc:`r15_release_build` (R15), :doc:`b6_b0_release_build` (B6),
:doc:`f3_receive_mends` (the RTL mends after B6), :doc:`c2_clock_net_slew` (C2), :doc:`r16_mended_rtl` (R16),
:doc:`c3_sram_clock_chains` (C3), :doc:`f4_unexpected_links` (the list and buffer without pages), :doc:`r17_reworked_rtl` (R17 and trial C4),
:doc:`f5_list_spare` (the list's spare entry and held link), :doc:`r18_list_spare` (R18), :doc:`r19_list_spare_repeat` (R19).

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each revision, as written by ``signoff run --record``: A0's rows from run R16,
B0's from run B6; the record check compares later runs with it.

