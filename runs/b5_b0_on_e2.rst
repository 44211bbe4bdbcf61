B5: B0's ECO with a mending session, on run E2's final database
===============================================================

Run B4 (record :doc:`b4_b0_on_e1`) left two SRAM clock tap wires over B0's
110 ps, 82 data pins over it after the whole reroute, and one hold endpoint at
-0.2 ps. Run E2 (record :doc:`e2_a0_eco_mend`) now gives the tap wires of
SRAMs 4, 5 and 10 repeaters in A0. B5 is B0's stage on E2's final database,
by ``make``, with commit aa8bc7e: B0's slew repair aims 15% under its limit
(10% in B4), and the mending session after the route mends with threshold
flavours what the route left.

What was run
------------

In the checkout at commit aa8bc7e, in E2's build folder, right after E2's
final stage::

  make b0 THREADS=8

The clock tree, the SRAMs and every register and clock gate are frozen, as in
B4.

The repair, on the flow's extraction
------------------------------------

Excerpts of the repair session's log (B0's flow constraints: 10 ps of hold
uncertainty, 110 ps of data transition)::

  timing routed, extracted: setup WNS 16.3 ps, TNS 0.0 ps at ss; hold WNS 1.1 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 2442 slew and 0 capacitance violations
  frozen: 25381 SRAMs, registers and clock gates; held: 6137 clock buffers, 7984 clock nets
  eco state: setup WNS 16.3 ps, 28 hold endpoints short of their margin, 2442 slew, 0 capacitance
  eco flavours: 672 slew drivers or their drivers to SLVT
  eco flavours: 105 slew drivers or their drivers to SLVT
  eco flavours: 30 hold endpoints short, 34 cells on their paths to a slower flavour
  timing parasitics read again: setup WNS 16.9 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  [INFO RSZ-0034] Found 2335 slew violations.
  [INFO RSZ-0039] Resized 379 instances.
  [INFO RSZ-0038] Inserted 3162 buffers in 2010 nets.
  timing slew repaired: setup WNS -26.4 ps, TNS -1664.0 ps at ss; hold WNS -3.0 ps, TNS -10.5 ps at ff
  [INFO RSZ-0040] Inserted 5 buffers.
  [INFO RSZ-0032] Inserted 19 hold buffers.
  hold endpoints given delay cells: 2, 0 left for want of setup slack
  timing hold repaired: setup WNS 6.7 ps, TNS 0.0 ps at ss; hold WNS 3.1 ps, TNS 0.0 ps at ff
  [INFO RSZ-0034] Found 86 slew violations.
  eco state: setup WNS 6.7 ps, 0 hold endpoints short of their margin, 36 slew, 0 capacitance
  eco cells: 3188 added, 220 resized, 693 flavour swaps, 159 moved, 0 removed
  eco nets: every other wire taken off as well (136599 nets), 8996 untouched clock nets keep theirs
  stage eco_repair: 492 s, peak memory 6154 MB

The 15% margin buffered 2,010 nets (B4: 1,283 at 10%), and the buffers cost
setup (-26.4 ps) until ``repair_timing -setup`` took it back to +6.7 ps. The
repair leaves 36 slew misses on its own estimate (B4: 46).

The route and the mending session
---------------------------------

::

  [INFO DRT-0267] cpu time = 10:22:17, elapsed time = 01:23:32, memory = 42003.12 (MB), peak = 45900.93 (MB)
  routed: every net
  drc violations: 0
  timing repaired, extracted: setup WNS -2.3 ps, TNS -7.2 ps at ss; hold WNS 2.7 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 115 slew and 0 capacitance violations
  cells 150541, area 21764.5 um2, SLVT 6924 (4.6%)

  mend round 0: 19 slew drivers or their drivers to SLVT
  mend round 0: 55 cells on setup paths to SLVT
  eco flavours: 3 hold endpoints short, 3 cells on their paths to a slower flavour
  timing mend round 0: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical mend round 0: 91 slew and 0 capacitance violations
  mend round 1: 3 slew drivers or their drivers to SLVT
  timing mended: setup WNS 6.1 ps, TNS 0.0 ps at ss; hold WNS 3.0 ps, TNS 0.0 ps at ff
  electrical mended: 91 slew and 0 capacitance violations
  eco mend: 80 cells to another flavour, every one of 151610 routed nets keeps its wire
  stage eco_mend: 949 s, peak memory 14631 MB

The route took setup to -2.3 ps and left 115 slew misses; the mending session
brought setup back to +6.1 ps and hold to +3.0 ps, but only 24 slew misses
went, since most of the drivers were SLVT already. The final stage filled the
block (640,036 fill cells) and wrote the GDS in 217 s.

Where the slew misses are
-------------------------

A session on B5's final database with the routed extraction listed the
worst misses with their nets. The worst (156.6 ps at ``place18705/A``) is a
NOR2x2 in SLVT driving five loads over 51 um (half-perimeter); then BUFx5,
BUFx3, OR5x1 and INVx2 drivers with two to six loads over 25 to 74 um, and one
BUFx16f that B0's repair added, driving 40 scan-enable pins of clock gates.
Most of these drivers are A0's own cells, and several pins
(``_137579_/A``, ``place27981/A``, ``_144870_/B``, ``wire45235/A``) were
among B4's misses too. They are nets whose estimate the repair read under its
target and whose new route came out far longer: the whole reroute draws
untouched nets anew, and a weak driver on a net near 110 ps can then exceed
it by 40 ps or more. A wider margin did not reach them (B4 at 10%: 82 misses
after the route; B5 at 15%: 115). What would: routing only the touched nets
(which does not fit the machine's memory, trial B3), or a repair that reads
the global route's parasitics, detours included, before the detailed route.

Sign-off and the share check
----------------------------

``make signoff-b0 SIGNOFF_ARGS=--record THREADS=8`` started right after the
final stage, beside A0's sign-off run. It passed 13 checks (lock, size,
structure, design, bench, coverage, crossings, equiv, mutants, grid, frozen,
gatesim) and was then killed by the kernel when the machine ran out of
memory: its process had 24 GB, beside A0's own checks and a session that
listed the slew misses. Nothing was recorded. ``make check-eco``, which the
target runs next, passed 4 of 4: 2.94% of E2's 147,353 cells changed (3,188
added, 1,145 resized or swapped, 0 moved, by comparing the databases), no
frozen register, clock gate or SRAM changed, and hold buffers are 6.28% of
the cell area (13,652 buffers). The ECO's own count (3,188 added, 220
resized, 773 flavour swaps, 159 moved) files a cell that was both resized and
moved under moved, where the share check files it under resized; the totals
differ by 7 cells, which were not traced.

``signoff run signoff/rxm_b0.toml --only slack,electrical`` was then run
alone, with an output folder of its own (835 s). It ended SIGNOFF FAIL:

- slack: 36 of 37 items pass, setup +6.1 ps at SS and hold +3.0 ps at FF
  under B0's constraints. The one failing item is the pending row for B0's
  hold, under which nothing failed any more; the row is now removed from
  ``signoff/pending``.
- electrical: open on its pending row, 91 pins over 110 ps at SS (worst
  ``place18705/A`` 156.6 ps), 37 at TT (worst 121.6 ps), 33 at FF (worst
  123.8 ps, ``wire33073/A``).

DRC, LVS, router rules, IR drop, clocks and the RTL proof were not run on B5.
