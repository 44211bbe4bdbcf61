E2: A0's ECO with SRAM tap repeaters and a mending session, on run R14's routed database
========================================================================================

Run E1 (record :doc:`e1_a0_eco_new_cells`) ended SIGNOFF FAIL on two items:
one M3 corner-spacing marker between a rerouted net and a kept clock wire, and
the port skew of ``clk_core``, 0.015 ps over its limit on
``u_command.buffer[0][45]``. Run B4 (record :doc:`b4_b0_on_e1`) left two SRAM
clock tap wires over B0's 110 ps, which B0 may not change, and 82 data slew
misses and one hold miss after its whole reroute. Commit aa8bc7e changes the
ECO stage for all of these:

- A0 puts a repeater on every single-load clock wire (the SRAMs' tap wires)
  whose load is over 99 ps at SS, B0's 110 ps less the ECO's 10% slew margin.
  A first trial of this change also split four branches of the tree with
  several loads (101 to 109 ps): the repair session's setup then fell to
  -47.8 ps, since a repeater delays every load of a branch. The trial was
  stopped and branches are left alone.
- A third session, ``flow/eco_mend.tcl``, works on the routed and extracted
  database with threshold flavours alone, which keep every pin and wire:
  faster drivers for slew misses, slower cells on hold paths, faster cells on
  setup paths, and in A0 the faster or slower flavour for the clock buffer in
  front of a port register whose arrival is too far from the mean. It reads
  the parasitics again after each round. It fails if a cell was added,
  removed or given another size, or if a net lost its wire.
- B0's slew repair aims at 15% under its limit (10% before).

The corner-spacing marker is not addressed by a change of its own. A trial
that also took A0's untouched clock wires off was written and dropped before
any route: B4 had kept B0's held clock wires the same way, and sign-off's
router rules passed on it (``signoff run signoff/rxm_b0.toml --only routing``
on B4's database, 857 s), so kept wires are not shown to cause markers. E2's
route differs from E1's in its inputs (two more repeaters), and its markers
are what sign-off reads below.

What was run
------------

In the checkout at commit aa8bc7e, with ``build/rxm`` the copy of R14's build
folder that E1 used (no input of a stage before the ECO has changed since
R14, so ``make`` redid only the ECO and the final stage)::

  make final THREADS=8

The mending session was tried first on a copy of E1's ECO database: it moved
``u_command.buffer[0][45]`` from 57.4 to 47.1 ps on late arrivals by two leaf
buffers to SLVT, with setup and hold unchanged.

The repair, on the flow's extraction
------------------------------------

Excerpts of the repair session's log (``flow/eco.tcl``)::

  timing routed, extracted: setup WNS -4.5 ps, TNS -10.9 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 22 slew and 0 capacitance violations
  eco state: 3 clock nets with a load over 99 ps
  eco flavours: 51 cells on setup paths to SLVT
  timing flavours swapped: setup WNS 4.9 ps, TNS 0.0 ps at ss; hold WNS 5.9 ps, TNS 0.0 ps at ff
  clock wire sram_clock_tap_5_clk: 268.5 ps at sram_clock_buffer_5/A
  clock wire sram_clock_tap_4_clk: 148.3 ps at sram_clock_buffer_4/A
  clock wire sram_clock_tap_10_clk: 119.0 ps at sram_clock_buffer_10/A
  clock repeaters: 3
  [INFO RSZ-0038] Inserted 42 buffers in 57 nets.
  eco state: setup WNS 4.9 ps, 0 hold endpoints short of their margin, 1 slew, 0 capacitance
  eco cells: 45 added, 3 resized, 72 flavour swaps, 1 moved, 0 removed
  eco nets: every other wire taken off as well (140349 nets), 7973 untouched clock nets keep theirs
  stage eco_repair: 447 s, peak memory 5959 MB

The route and the mending session
---------------------------------

::

  [INFO DRT-0267] cpu time = 09:44:31, elapsed time = 01:18:11, memory = 40729.10 (MB), peak = 46237.02 (MB)
  routed: every net
  drc violations: 0
  timing repaired, extracted: setup WNS 16.3 ps, TNS 0.0 ps at ss; hold WNS 6.1 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 0 slew and 0 capacitance violations
  stage eco: 5436 s, peak memory 46237 MB

  eco flavours: 6 hold endpoints short, 5 cells on their paths to a slower flavour
  port skew round 0: mean 432.3 ps, 1062 port registers, furthest 58.3 ps from the mean, target 54.1 ps
  port skew: u_command.buffer\[0\]\[45\]$_DFFE_PP_ at 58.3 ps from the mean, its clock buffer clkbuf_leaf_347_clk_core_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
  port skew round 1: mean 432.3 ps, 1062 port registers, furthest 48.0 ps from the mean, target 54.1 ps
  port skew: 2 clock buffers swapped, furthest port register 48.0 ps from the mean 432.3 ps
  timing mended: setup WNS 16.3 ps, TNS 0.0 ps at ss; hold WNS 6.1 ps, TNS 0.0 ps at ff
  eco mend: 7 cells to another flavour, every one of 148422 routed nets keeps its wire
  stage eco_mend: 648 s, peak memory 11336 MB

The mending session reads late arrivals, which carry the derates: its
distances read about 7% above sign-off's (E1: 57.4 ps here for sign-off's
53.3 ps), and its target of 54.1 ps is sign-off's 53.33 ps scaled so, less a
guard of 3 ps. Its port registers are the flops that a data port reaches
through logic alone: 1,062, where sign-off counts 1,076. The final stage
filled the block (652,801 fill cells) and wrote the GDS in 179 s.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same folder, beside
B5's repair and then B5's sign-off run:

- The verdict: **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
- slack: setup +16.3 ps at SS (``u_tracker.notice_pend[10]`` to
  ``ev_data[83]``), hold +6.1 ps at FF (``u_tracker.nx_length[7]`` to
  ``ev_data[47]``).
- clocks: port skew of ``clk_core`` at SS 44.8 ps against at most 53.33 ps
  (``u_command.buffer[0][45]`` at 448.6 ps, mean 403.7 ps), 0 of 1,076 port
  registers over; clock-pin slew at TT 41.8 ps against 60 ps.
- routing: 0 router-rule markers, 0 opens, 0 shorts.
- electrical: no data pin over 150 ps; worst 143.8 ps at SS
  (``u_match.m1_match[10]/D``), 135.5 ps at TT, 139.8 ps at FF.
- DRC, LVS, IR drop (VDD 1.42%, VSS 1.04%), power (116.1 mW at TT, estimate),
  the RTL proof, equivalence, the bench, coverage, mutants and the gate-level
  bench pass.
- ``--record`` wrote E2's figures to ``runs/signoff.csv``.

The rest of ``make signoff``: the own checks fail on the register spread
alone (99.8 ps at SS, 74.6 ps at FF, under its pending row); insertion 403.7
ps (378.2 to 478.1), SRAM advance at FF at least 69.3 ps
(``u_unexpected.u_ovf0``; ``u_match.u_tag1`` 73.9 ps), clock-pin slew 59.0 ps
at SS and 35.2 ps at FF, SLVT 4.04%, hold buffers 6.38%, scan shift 8 of 8
chains. The floorplan check (67 of 67), the feed-point check and the
four-state check pass. The target's exit status is therefore non-zero.

E2 is signed off, but it is not a release: its build folder was a copy of
R14's, not an empty one, and the ECO it ran came after R14's commit. Views of
E2 were not made in this run; those of E1 stand in ``doc/integration.rst``
with E1's name.

The routed picture is ``runs/routed_e2_density.png``.
