E1: A0's ECO with new cells and a whole reroute, on run R14's routed database
============================================================================

Run R14 (record :doc:`r14_clean_build`) ended SIGNOFF OPEN on 4 slew pins at
SS, the worst (268.5 ps) at the far end of the SRAM clock tap wire of
``u_match.u_tag1``. Threshold flavours cannot mend a long wire: it needs a
repeater, and the repeater needs routing. Trial B3 (record
:doc:`b3_b0_added_cells`) showed that a whole reroute of the repaired
database fits the machine (``ECO_REROUTE=all``), and that the repair then read
its new nets with wire-load models (EST-0027). E1 is A0's ECO stage with new
cells, after the changes of commit 886958e, on R14's routed database.

What was run
------------

In the checkout at commit 886958e, with ``build/rxm`` a copy of R14's build
folder (R14 ran ``make signoff`` from an empty folder at commit cc4cc22; no
input of a stage before the ECO has changed since, so ``make`` redid only the
ECO)::

  make eco ECO_ADD_CELLS=1 ECO_REROUTE=all THREADS=8
  make b0 ECO_ADD_CELLS=1 ECO_REROUTE=all THREADS=8    # its first step is A0's final stage

Four earlier starts of the same command stopped in the repair session, each
on a fault that commit 886958e mends before it was committed: EST-0104
("inconsistent parasitics state") at ``repair_design`` after a repeater made
through the database; a call to a command that OpenSTA does not have; the same
EST-0104 at ``insert_buffer`` itself, since the flavour swaps, made through the
database, leave the estimator stale; and the repeater looked up by the name
given, to which ``insert_buffer`` appends a number.

Commit 886958e also broke ``mend_hold``'s ``insert_buffer`` line (an unclosed
command substitution). E1 mended no hold endpoint, so it never reached that
line; B0's first repair did, and stopped. Commit 1c907c9 restores the line.
E1's stage was not run again after that commit: its stamp was renewed by hand
and its database's date set after it, so that ``make`` in this folder does not
redo the 90-minute stage for a line that E1 did not execute. A build from an
empty folder runs the committed version.

The repair, on the flow's extraction
------------------------------------

Excerpts of the repair session's log (``flow/eco.tcl``, A0's flow
constraints)::

  timing routed, extracted: setup WNS -4.5 ps, TNS -10.9 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 22 slew and 0 capacitance violations
  eco flavours: 12 slew drivers or their drivers to SLVT
  eco flavours: 3 slew drivers or their drivers to SLVT
  eco flavours: 51 cells on setup paths to SLVT
  eco flavours: 3 hold endpoints short, 6 cells on their paths to a slower flavour
  timing flavours swapped: setup WNS 4.9 ps, TNS 0.0 ps at ss; hold WNS 5.9 ps, TNS 0.0 ps at ff
  eco state: setup WNS 4.9 ps, 0 hold endpoints short of their margin, 4 slew, 0 capacitance
  timing parasitics read again: setup WNS 4.9 ps, TNS 0.0 ps at ss; hold WNS 5.9 ps, TNS 0.0 ps at ff
  clock repeater eco_clock_repeater_047578 on sram_clock_tap_5_clk at (70.0, 122.1), 71.9 um from its driver
  [INFO RSZ-0034] Found 61 slew violations.
  [INFO RSZ-0038] Inserted 42 buffers in 57 nets.
  [INFO RSZ-0039] Resized 4 instances.
  timing repaired: setup WNS 4.9 ps, TNS 0.0 ps at ss; hold WNS 5.9 ps, TNS 0.0 ps at ff
  eco state: setup WNS 4.9 ps, 0 hold endpoints short of their margin, 1 slew, 0 capacitance
  eco cells: 43 added, 3 resized, 72 flavour swaps, 1 moved, 0 removed
  eco nets: 96 to route again
  eco nets: every other wire taken off as well (140349 nets), 7975 untouched clock nets keep theirs
  overflow eco: 0
  stage eco_repair: 395 s, peak memory 5960 MB

The 72 flavour swaps are R14's own. The flow's extraction is the one that
sign-off reads: R14's four slew pins appear here with sign-off's figures
(268.48, 151.63, 151.17 and 151.16 ps). ``repair_design`` ran with a 10%
margin (nets over 135 ps), so 61 nets, not 4, were buffered or resized.

The whole reroute, extracted
----------------------------

Excerpts of the routing session's log (``flow/eco_route.tcl``)::

  [INFO DRT-0267] cpu time = 09:24:03, elapsed time = 01:15:30, memory = 41094.96 (MB), peak = 45712.00 (MB)
  routed: every net
  drc violations: 0
  timing repaired, extracted: setup WNS 14.8 ps, TNS 0.0 ps at ss; hold WNS 6.0 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 0 slew and 0 capacitance violations
  cells 147351, area 21386.3 um2, SLVT 5946 (4.0%)
  stage eco: 5245 s, peak memory 45712 MB

The final stage then filled the block (652,817 fill cells) and wrote the GDS
in 176 s. The worst setup path on the flow's extraction is R14's
(``host_wready`` to ``host_wstrb[3]``, +14.8 ps under the flow's constraints).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same folder. A first
run ended with electrical failing on one item only: the pending row for slew,
under which nothing failed any more ("remove the row"). It was stopped, the
row was taken out of ``signoff/pending``, and the command was run again. The
second run's results:

- The verdict: SIGNOFF FAIL, 26 passed; failed: routing, clocks.
- 26 checks passed, among them slack (36 of 36), electrical (13 of 13: no
  pin over 150 ps), DRC, LVS, IR drop, power, the RTL proof, equivalence,
  the bench, coverage, mutants and the gate-level bench.
- clocks failed on one item: ``port_skew/func/SS/clk_core``, 0.053345 ns
  against at most 0.05333 ns, ``u_command.buffer[0][45]`` clocked at 456.4 ps
  against a mean of 403.1 ps; 1 of 1,076 port registers over. R14 passed it at
  52.8 ps. E1 kept the wires of every clock net it did not touch, so the change
  comes from the extraction of those nets beside the rerouted signal wires.
- routing failed on one item: ``rules/Corner_Spacing/M3``, one marker between
  ``net5154`` and ``u_payload.u_delay.s1_clk_1472`` at (107.775, 81.781) um,
  a rerouted net beside a clock wire that the ECO kept. The router's own
  check reported 0 markers.
- ``--record`` wrote 16 figures to ``runs/signoff.csv`` (power 116.1 mW at TT,
  wire length 1,129,300 um).

.. list-table::
   :header-rows: 1

   * - figure
     - R14
     - E1
   * - setup WNS at SS (func)
     - +16.4 ps (``host_wready`` to ``host_wstrb[3]``)
     - +16.1 ps (``busy_loc[1]`` to ``u_match.m2_way_before_wild[1]``);
       shift +5461 ps
   * - hold WNS at FF
     - +5.9 ps
     - +6.0 ps (``u_unexpected.buf_data[1][198]`` to
       ``u_payload.dr_data[198]``), both modes
   * - data pins over 150 ps
     - 4 at SS (worst 268.5 ps), 1 at TT, 1 at FF
     - 0; worst 144.9 ps at SS (``place28134/A``), 135.6 ps at TT, 136.7 ps
       at FF
   * - IR drop
     - VDD 1.42%, VSS 1.04%
     - VDD 1.42% (9.95 mV), VSS 1.04% (7.25 mV)
   * - clock spread (own checks)
     - 97.7 / 73.1 ps
     - 99.1 ps at SS, 74.3 ps at FF; fails (at most 60 and 50)
   * - SRAM clock advance at FF (own checks)
     - ``u_match.u_tag1`` 22.0 ps; fails
     - ``u_match.u_tag1`` 73.5 ps, every SRAM at least 69.7 ps; passes
   * - insertion, clock-pin slew (own checks)
     - 402.2 ps; 59.6 ps at SS
     - 403.1 ps (377.9 to 477.0); 59.3 ps at SS, 35.2 ps at FF
   * - SLVT, hold buffers (own checks)
     - 4.03%, 6.38%
     - 4.04%, 6.38% (13,631 buffers); scan shift 8 of 8 chains

The own checks ran as ``make own-checks`` with their own output folder while
the sign-off run went on.

Hand-off views of E1's final database by ``make views`` (one session a
corner, constraints without driving cells), read back by ``make check-views``:
13 of 13. ``clk_core``'s clock tree paths in the views: earliest sink 190.1 ps
at SS and 124.4 ps at FF, latest 468.2 and 305.2 ps (R14: 189.2, 123.7, 465.4
and 303.2 ps). The routed picture is ``runs/routed_e1_density.png``.
