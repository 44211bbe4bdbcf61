Integration notes
=================

These notes are for the chip top that instantiates ``rxm_top``. The ports and
their behaviour are specified in :doc:`interface`.

AXI4 tie-offs
-------------

The host write port carries only the signals that change. The top drives the
constant AXI4 fields toward the host-side interconnect as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - value
     - meaning
   * - AWSIZE
     - 3'b101
     - 32 bytes a beat
   * - AWBURST
     - 2'b01
     - INCR
   * - AWID, WID
     - 0
     - one ID, responses in order
   * - AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION
     - 0, 4'b0011, 3'b000, 0, 0
     - normal, bufferable, modifiable, data, unprivileged, secure
   * - AWUSER, WUSER
     - 0
     -

BID is not read, and the host must return responses in AW order.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and may be driven from any
source. Each is synchronised inside the block. Their minimum low times are 8
``clk_core`` and 4 ``clk_reg`` cycles.

The MAC and the host-side AXI4 peer must be reset with ``rst_core_n``. An AXI4
master cannot abandon a burst, so a core reset during a host burst is only safe
when the slave is reset with it. The MAC must not start a frame before the
block reports ready (``STATUS.ready``, 8 ``clk_core`` cycles after the reset
rises); a frame started earlier is dropped whole.

Clocks
------

``clk_core`` is 937.5 MHz and ``clk_reg`` 250 MHz. They are asynchronous, and
the block holds every crossing within itself. Both run at 100 MHz in scan
shift. The SRAM clock pins are clocked ahead of the register leaves inside the
block, and the top need not balance anything for them.

Timing budgets
--------------

The block is closed against these budgets outside it, counted from the mean
clock arrival at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - input and output delay
     - driver and load assumed
   * - MAC stream
     - 427 ps
     - BUFx4, 10 fF
   * - host write port
     - 693 ps each way
     - BUFx4, 10 fF
   * - command and event ports
     - 533 ps each way
     - BUFx4, 10 fF
   * - register port
     - 2 ns each way, on ``clk_reg``
     - BUFx4, 10 fF

The host port sits beside the PCIe controller across the die, which is why its
budget outside is the largest.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, which run north to
south. The top's M8 straps run east to west across the block, each rail every
24 um, VDD at 6 um and VSS at 18 um above the block's lower edge and at every
24 um from there. The block's IR analysis feeds each rail at the crossings of
its M7 straps with those M8 straps. M8
and M9 are not used inside the block. The block's static drop is held to 3% per
rail, and the top's own drop adds to it, so the top must keep its share within
the chip's total.

Test
----

``scan_in[7:0]`` and ``scan_out[7:0]`` are on the south edge. Chains 0 to 6 are
on ``clk_core`` and chain 7 on ``clk_reg``. ``test_mode`` must be 1 whenever
``scan_en`` is 1. The chains invert.
