B6: B0's ECO in two passes on R15, A0's release database
========================================================

Run B5 (record :doc:`b5_b0_on_e2`) left 91 data pins over B0's 110 ps at
sign-off, most of them on nets that A0's route drew round the SRAMs, and the
rest on nets that the whole reroute lengthened. B6 is the first route of the
two remedies of record :doc:`d1_b0_detours`: the detour session, which gives
such nets a repeater at the far point of their global route before the
repair, and the second pass, which repairs again on the first pass's routed
database. It is B0's release candidate, built in R15's folder (record
:doc:`r15_release_build`) from R15's final database.

What was run
------------

In R15's clone, moved to commit 1ec2fd0 (whose A0 stages are those of
1de2f52, so that make rebuilt none of them)::

  make b0 THREADS=8

It started at 18:52:40, beside A0's release sign-off run. The first pass's
detour session and repair (6.1 GB at most) ran beside it; its whole reroute,
which needs the machine to itself, was stopped (SIGSTOP) from 19:05:31 until
the sign-off process had ended at 19:39:39, so the route stage's time in its
log (7,588 s) includes 34 minutes of waiting. Nothing else ran in the folder
while the route ran.

First pass
----------

::

  electrical pass 1 start, extracted: 2442 slew and 0 capacitance violations
  detour nets: 296 of 2175 data nets over 93.5 ps at SS, at least 1.5 times the estimate
  eco detour cells: 296 added, 0 others changed
  timing routed, extracted: setup WNS 5.9 ps, TNS 0.0 ps at ss; hold WNS -15.2 ps, TNS -60.7 ps at ff
  electrical routed, extracted: 1720 slew and 0 capacitance violations
  [INFO RSZ-0038] Inserted 2872 buffers in 1655 nets.
  timing repaired: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.1 ps, TNS 0.0 ps at ff
  eco state: setup WNS 6.1 ps, 0 hold endpoints short of their margin, 2 slew, 0 capacitance
  eco cells: 2900 added, 200 resized, 512 flavour swaps, 142 moved, 0 removed

These are trial D1's figures. The whole reroute routed every net with 0 DRC
markers (52,894 violations after the first iteration, 3 after the fifth, 0
after the guide tiles), at 46.7 GB::

  timing repaired, extracted: setup WNS -15.9 ps, TNS -53.3 ps at ss; hold WNS 1.4 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 52 slew and 0 capacitance violations
  cells 150549, area 21756.2 um2, SLVT 6658 (4.4%)

The route left 52 slew misses, against B5's 115, but setup fell to -15.9 ps
(B5: -2.3 ps). Both worst paths run through a detour repeater: ``hdr_length[3]``
to ``pay_last`` through ``b0_detour_22747850`` and three repeaters after it, and
``u_payload.dr_valid`` to ``u_payload.fifo_data[3250]`` through
``b0_detour_24047863``, which the repair had made a BUFx5 driving 44 loads. The
detour session picks nets by slew alone and does not look at their setup
slack. The mending session took setup back with 45 cells on setup paths to
SLVT::

  timing mended: setup WNS 4.3 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical mended: 29 slew and 0 capacitance violations
  eco mend: 78 cells to another flavour, every one of 151618 routed nets keeps its wire
  stage eco_mend: 812 s, peak memory 14620 MB

Second pass
-----------

::

  electrical pass 2 start, extracted: 29 slew and 0 capacitance violations
  detour nets: 2 of 5 data nets over 110.0 ps at SS, at least 1.5 times the estimate
  detour net _045705_: place18705/A at 135.3 ps, 76.3 ps on the estimate; b0_detour_050819 at (38.5, 98.9) drives 3 of 4 loads
  detour net _051715_: _193767_/B1 at 118.4 ps, 66.0 ps on the estimate; b0_detour_150820 at (63.6, 52.7) drives 2 of 3 loads
  [INFO RSZ-0038] Inserted 499 buffers in 336 nets.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  timing repaired: setup WNS 4.3 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  eco state: setup WNS 4.3 ps, 0 hold endpoints short of their margin, 3 slew, 0 capacitance
  eco cells: 504 added, 24 resized, 1 flavour swaps, 9 moved, 0 removed
  stage eco_repair: 453 s, peak memory 6166 MB

The 29 misses lay on 5 nets; ``place18705/A``, B5's worst pin, was one of the
two that took a detour repeater.

The whole reroute routed every net with 0 DRC markers (52,023 violations
after the first iteration, 6 after the fifth, 0 after the guide tiles; 5,851 s
for the session, 46.3 GB)::

  timing repaired, extracted: setup WNS -1.4 ps, TNS -1.4 ps at ss; hold WNS 1.5 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 3 slew and 0 capacitance violations
  cells 151055, area 21816.6 um2, SLVT 6788 (4.5%)

  timing mended: setup WNS 4.4 ps, TNS 0.0 ps at ss; hold WNS 3.2 ps, TNS 0.0 ps at ff
  electrical mended: 3 slew and 0 capacitance violations
  eco mend: 20 cells to another flavour, every one of 152124 routed nets keeps its wire
  stage eco_mend: 702 s, peak memory 11722 MB

The second reroute moved far less than the first: 3 misses after it, against
52 after the first pass's route and 115 after B5's. The final stage wrote the
GDS at 23:31:59, 4 h 39 min after the start (34 minutes of it held), with 638,270 fill cells.

.. list-table::
   :header-rows: 1

   * - flow extraction
     - B5 (one pass, on E2)
     - B6 pass 1
     - B6 pass 2
   * - slew misses at the start
     - 2,442
     - 2,442
     - 29
   * - repeaters of the detour session
     - none
     - 296
     - 2
   * - cells added by the repair
     - 3,188
     - 2,900
     - 504
   * - slew misses on the repair's estimate
     - 36
     - 2
     - 3
   * - after the whole reroute: setup, hold, slew misses
     - -2.3 ps, +2.7 ps, 115
     - -15.9 ps, +1.4 ps, 52
     - -1.4 ps, +1.5 ps, 3
   * - after mending
     - +6.1 ps, +3.0 ps, 91
     - +4.3 ps, +3.0 ps, 29
     - +4.4 ps, +3.2 ps, 3

Sign-off and the share check
----------------------------

``make signoff-b0 SIGNOFF_ARGS=--record THREADS=8`` ran in R15's folder from
23:32:03 to 00:32:54, with B0's views made beside it (``make views-b0``, then
``make check-views-b0``: 13 of 13)::

  OPEN  electrical   11 of 13 items passed, 1380 s
        fail slew/func/SS: 3 pins over; worst wire17740/A 0.1174 ns (at most 0.11), evt_data[14] 0.1147 ns (at most 0.11)
  PASS  slack        36 of 36 items passed, 1386 s
  PASS  frozen       6 of 6 items passed, 641 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rxm_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup is +4.4 ps at SS (``u_tracker.notice_pend[8]`` to ``ev_data[91]``) and
hold +3.2 ps at FF with 10 ps of hold uncertainty
(``u_unexpected.buf_data[1][35]`` to ``u_payload.dr_data[35]``). IR drop is
1.40% on VDD and 1.01% on VSS. At TT and FF no data pin is over 110 ps. The
three misses at SS are under the pending row for ``rxm_b0``, which now gives
B6's figures. The ``rxm_b0`` rows of ``runs/signoff.csv`` are this run's.

The share check that the target runs next passed 4 of 4::

  note  from the databases: 3702 added, 0 removed, 946 resized, 0 moved
  ok    frozen registers, clock gates and SRAMs changed: 0
  cells added 3702, resized 946, moved 149 (from build/signoff/rxm_b0/report.json)
  ok    changed cells 3.26% of the start's 147353 cells (4797), at most 5%
  ok    hold buffers 6.26% of cell area (13654 buffers, 1366.1 um2), under 8%

What was not done or not checked
--------------------------------

- The three slew misses were not traced further than their names. Closing
  them needs a third pass or a local repair whose route fits the machine's
  memory.
- The worst slew at TT and FF is ``clkbuf_leaf_327_clk_core/A`` at 104.2 and
  104.6 ps. Sign-off judged it against 110 ps, while B0's constraints set 90
  ps on the clock path. B0 keeps A0's clock tree, and whether A0 has the same
  figure there was not read.
- B0's ``--release`` run was not made, since the slew item is open.
