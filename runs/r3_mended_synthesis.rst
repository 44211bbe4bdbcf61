R3: synthesis for the RTL proof, clock gates at their registers
================================================================

Run R3 starts from an empty build folder at commit 132a0de with
``make groute BUILD=build/r3`` and 8 threads. Against R2 it changes two
things, each from a finding of R2:

* Synthesis (commit 8aa0fee) maps every array to flops word by word right
  after elaboration and keeps the state machines as written, so that the
  registers of the netlist carry the RTL's names and the rtl check can pair
  them. The netlist has 115,902 cells, against 115,516 in R2.
* The clock-tree stage (commit 6291440) moves a split clock gate to the
  centre of the registers that it keeps, as it already did for its clones.

What the stages reported::

  timing placed: setup WNS 3.9 ps, TNS 0.0 ps at ss; hold WNS 4.7 ps, TNS 0.0 ps at ff
  cells 121168, area 17970.6 um2, SLVT 4110 (3.4%)
  clock gates: 78 gates, 722 clones
  [INFO RSZ-0032] Inserted 7206 hold buffers.
  timing repaired: setup WNS 3.7 ps, TNS 0.0 ps at ss; hold WNS -3.0 ps, TNS -33.9 ps at ff
  clock tree final: clk_core at ss, 22564 flops, insertion mean 428.3 ps, max 465.8 ps, skew 62.2 ps
  clock tree final: clk_core at ff, 22564 flops, insertion mean 262.4 ps, max 291.5 ps, skew 47.0 ps
  clock tree final: SRAM advance at ff, min 62.5 ps, max 73.0 ps
  cells 132582, area 19240.1 um2, SLVT 4151 (3.1%)
  timing global route: setup WNS -89.4 ps, TNS -93592.2 ps at ss; hold WNS -93.8 ps, TNS -30014.4 ps at ff

.. list-table::
   :header-rows: 1

   * - figure at the clock tree
     - R2
     - R3
   * - spread of the ``clk_core`` register arrivals, SS / FF (ps)
     - 108.3 / 81.0
     - 62.2 / 47.0
   * - latest register at SS (ps)
     - 510.9
     - 465.8
   * - setup WNS at SS after repair (ps)
     - +3.1
     - +3.7
   * - hold WNS at FF after repair (ps)
     - -0.6
     - -3.0
   * - hold buffers inserted at the tree
     - 5,555
     - 7,206

Moving the gates took 45 ps off the latest register and 46 ps off the
spread at SS. The tree still misses the planned 30 ps. More hold buffers
went in than in R2 although the spread is smaller; the cause was not looked
into.

Global route
------------

The global route took 5,187 s, twice R2's, and its repair did not converge::

  overflow first: 0
  timing global route: setup WNS -89.4 ps, TNS -93592.2 ps at ss; hold WNS -93.8 ps, TNS -30014.4 ps at ff
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 2892 endpoints with hold violations.
      final |       0 |      95 |            0 |    +0.8% | -67.241 | -362.789 | u_event.g_entry[4].entry[58]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  overflow timing: 0
  timing repaired: setup WNS -23.2 ps, TNS -578.2 ps at ss; hold WNS -67.2 ps, TNS -654.2 ps at ff
  cells 137496, area 19665.8 um2, SLVT 4580 (3.3%)

The worst hold paths are scan shifts between event FIFO entries of
``u_event``. At FF the launching register is clocked at 252 ps and the
capturing one at 389 ps. The capture side passes ``clkbuf_leaf_21_clk_core``,
whose stage takes 110 ps against about 24 ps for the other leaves, although
it drives only four clock gates within 1.3 um of it; the delay lies in the
wire that reaches it. R3 was not routed in detail, since timing was not near
closure; the cause of that leaf's wire is the first thing to read in the
next run.
