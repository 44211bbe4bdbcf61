R4: clock gates in tight groups and tight clusters
==================================================

R3's global route missed hold by 67 ps behind one clock leaf, and R2's final
database had clock pins with 240 ps of slew at TT. Both come from the
gated branches. The tree builder took the gates' clock pins as macro sinks
and clustered them in fours up to 168 um across (``CTS-0029``), so a level-4
net of R3 spanned 120 um and the leaf at its end arrived 110 ps late at FF.
And a gate was split by register count alone, so a group could spread over
its whole bank.

Commit 579c930 splits each gate into groups of at most 24 registers within
20 um (width plus height), and clusters the gates' clock pins in eights
within 30 um. A trial of that stage on the R3 placement (6 threads, scratch
folder) reported::

  clock gates: 78 gates, 2592 clones
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 30.0 um.
  gated branches: 0 buffers at the register root, 4257 in front of 2669 gates, 4 rounds
  [INFO RSZ-0032] Inserted 2585 hold buffers.
  timing repaired: setup WNS 0.0 ps, TNS 0.0 ps at ss; hold WNS 1.5 ps, TNS 0.0 ps at ff
  clock tree final: clk_core at ss, 22562 flops, insertion mean 429.7 ps, max 458.7 ps, skew 51.1 ps
  clock tree final: clk_core at ff, 22562 flops, insertion mean 262.5 ps, max 292.8 ps, skew 43.5 ps
  clock tree final: SRAM advance at ff, min 62.5 ps, max 88.6 ps
  cells 136666, area 20046.7 um2, SLVT 4158 (3.0%)

.. list-table::
   :header-rows: 1

   * - figure at the clock tree
     - R2
     - R3
     - trial
   * - hold WNS at FF after repair (ps)
     - -0.6
     - -3.0
     - +1.5
   * - hold buffers inserted at the tree
     - 5,555
     - 7,206
     - 2,585
   * - spread at SS / FF (ps)
     - 108.3 / 81.0
     - 62.2 / 47.0
     - 51.1 / 43.5
   * - cell area (um2)
     - 18,919
     - 19,240
     - 20,047

The 4,257 buffers in front of gates delay the gated branches, which the
tight clusters leave early; they cost most of the 4% of area. A trial that
changed only the clustering was stopped before its repair, so the share of
each change is not known.

Run R4 is the R3 placement through the clock-tree and global-route stages
of commit 579c930 with 8 threads (``make groute BUILD=build/r4``). Its clock
tree stage (737 s) gave every figure above unchanged. Its global route
started from::

  overflow first: 0
  timing global route: setup WNS -95.1 ps, TNS -131824.0 ps at ss; hold WNS -42.3 ps, TNS -5800.5 ps at ff

Hold on the global route's estimate is a fifth of R3's (TNS -5.8 ns against
-30.0 ns), and setup TNS is 40% larger (-131.8 ns against -93.6 ns). A
separate session on the clock-tree database with the same global route gave
the worst setup paths, all from ``ovf_wr_valid`` to the data inputs of the
write FIFO's entries (``u_payload.fifo_data``). The path crosses the core
through two wire buffers (``wire29391`` alone takes 84 ps), and its launch
register is clocked 55 ps after the capture registers (461.8 against
407.0 ps at SS).

The repair converged in 2,347 s, half of R3's::

  [INFO RSZ-0038] Inserted 818 buffers in 434 nets.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  overflow timing: 0
  antenna violations: 0
  timing repaired: setup WNS -3.0 ps, TNS -15.5 ps at ss; hold WNS -1.6 ps, TNS -2.8 ps at ff
  cells 138918, area 20264.4 um2, SLVT 4388 (3.2%)

.. list-table::
   :header-rows: 1

   * - after the global route's repair
     - R2
     - R3
     - R4
   * - setup WNS, TNS at SS (ps)
     - -0.4, -0.4
     - -23.2, -578.2
     - -3.0, -15.5
   * - hold WNS, TNS at FF (ps)
     - +4.6, 0
     - -67.2, -654.2
     - -1.6, -2.8
   * - hold buffers, tree and global route
     - 6,750
     - 7,301
     - 2,593
   * - cells
     - 133,538
     - 137,496
     - 138,918

R4 is near closure on the global route's estimate, which in R2 was 9 to 15 ps
kinder than extraction. Its detailed route was started after this record was
written and is not reported here.
