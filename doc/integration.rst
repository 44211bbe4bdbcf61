Integration notes
=================

``rxm_top`` is delivered as one flat hard block with its 12 SRAMs inside. The
chip top places it from its abstract (LEF), times it from its Liberty views at
SS, TT and FF, feeds its supply from M8 and balances its clock tree to the block's
insertion delay. The ports and their behaviour are specified in
:doc:`interface`. ``make views`` writes the hand-off views of a final database:
the abstract, a Liberty view and a SPEF for each corner, the netlist and the
SDC of each mode.

Every figure measured on a layout names the run that gave it. The layouts
named here are of the RTL before the receive mends of commits 809fa47,
5ec4105 and 258f9b7, which change no port. Run R16, the first layout of the
mended RTL, is not signed off and its ECO is to run again, so its views are
not carried into these notes; they follow the signed-off layout. A0's figures come from run R15, the release build: ``make signoff`` from an empty build
folder (its final DEF equals that of run E2), signed off with ``--release``,
and ``make views`` on its final database. ``make view-figures`` prints the
pin, strap, insertion and port-arc figures below from a views folder. B0 is
made from A0's final database by the ECO and keeps its ports, pins, outline,
straps and clock tree, so its rows give only what the ECO can change.

Revision figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - A0
     - B0
   * - setup WNS at SS, sign-off
     - +16.3 ps (``u_tracker.notice_pend[10]`` to ``ev_data[83]``), run R15
     - +4.4 ps (``u_tracker.notice_pend[8]`` to ``ev_data[91]``), run B6
   * - hold WNS at FF, sign-off
     - +6.1 ps after 5 ps of hold uncertainty (``u_tracker.nx_length[7]`` to
       ``ev_data[47]``), run R15
     - +3.2 ps after 10 ps of hold uncertainty, run B6
   * - worst transition on data pins, sign-off
     - 143.8 ps at SS (``u_match.m1_match[10]/D``), 135.5 ps at TT, 139.8 ps
       at FF, none over 150 ps, run R15
     - 3 pins over 110 ps at SS, worst 117.4 ps (``wire17740/A``), none at TT
       or FF; missed, run B6
   * - worst transition on clock pins
     - register, gate and SRAM clock pins 59.0 ps at SS and 35.2 ps at FF,
       none of 22,804 over 90 ps (own checks); 41.8 ps at TT (sign-off), run
       R15. Tree buffer inputs were not read then, and with the same tree
       ``clkbuf_leaf_327_clk_core/A`` read 104.6 ps at FF on run B6, over
       90 ps
     - A0's clock tree, which B0 may not change
   * - static IR drop at TT on the workload
     - VDD 1.42% (9.94 mV), VSS 1.04% (7.25 mV), estimate, run R15
     - VDD 1.40% (9.80 mV), VSS 1.01% (7.09 mV), estimate, run B6

The IR drop and every path into or out of an SRAM are estimates: the SRAM
views are typical only, their LEF obstructions stand in for their layout, and
their power is the assumed 4 mW for each 256x256 SRAM and 2 mW for each other
one.

Outline and pins
----------------

The outline is the die, with the origin at its lower left corner: 311.904 x
196.56 um (61,308 um2), with the core inset by 2.16 um on every side (307.584 x
192.24 um). Every interface is held to one edge by the pin script. Pins on the
west and east edges are on M4, pins on the north and south edges on M5. The
1,019 signal pins are each 0.024 x 0.084 um and touch the die edge. The pin
placer chooses the positions along each edge, so they can move between A0
runs. B0 keeps those of A0's final database, and its views give the same
positions (checked by the ``frozen`` check of B0's sign-off, which holds the
ports, pins, pin order and outline).

The positions below are pin centres along the edge, from R15's abstract: x on
the north and south edges, y on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - interface
     - ports
     - edge, layer
     - positions, run R15
   * - MAC stream
     - ``mac_*``
     - west, M4
     - 291 inputs at y 79.356 to 121.116 um
   * - host write
     - ``host_*``
     - east, M4
     - 364 outputs and 5 inputs at y 64.092 to 117.084 um
   * - command
     - ``cmd_*``
     - north, M5
     - 129 inputs and 1 output at x 154.956 to 173.532 um
   * - event
     - ``evt_*``
     - north, M5
     - 129 outputs and 1 input at x 140.124 to 177.420 um
   * - register
     - ``reg_*``
     - south, M5
     - 44 inputs and 33 outputs at x 149.916 to 162.300 um
   * - core clock
     - ``clk_core``
     - south, M5
     - x 59.628 um
   * - register clock
     - ``clk_reg``
     - south, M5
     - x 149.484 um
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     - south, M5
     - x 152.652 um and 150.204 um
   * - scan inputs
     - ``scan_in[7:0]``
     - south, M5
     - x 2.028 um (chain 0) to 3.036 um (chain 7)
   * - scan outputs and test
     - ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - south, M5
     - x 149.628 to 161.724 um, ``scan_en`` at 155.676 um, ``test_mode`` at
       159.132 um

The top reaches each pin from outside the outline on the pin's own layer.

Layers
------

The block routes signals on M2 to M7. M8 and M9 belong to the top, for its
power grid and for its own wires over the block. The abstract obstructs M1 to
M7 over the whole outline, so the top passes over the block on M8 and M9 only.
Run R15 has 13,947 um of signal wire on M7 and none on M1, M8 or M9 (sign-off's
routing figures).

The kit's SRAMs are abstracts without layout, and the block's GDS holds them as
empty cells (R15's final stage: ``LEF Cell 'fakeram_256x64' ignored. Matches
GDS_ALLOW_EMPTY.``). What the top's DRC and LVS report over the 12 SRAM outlines
rests on the SRAM LEFs, which obstruct M1 to M4, and is an estimate there.

Supply
------

The block's supply pins are its M7 straps of VDD and VSS. They run south to
north over the core in pairs, with each VSS strap to the west of its VDD
strap, and stand on the block's grid of M1 and M2 rails and M5 and M6 straps.
B0 keeps A0's grid.

.. list-table::
   :header-rows: 1
   :widths: 25 60

   * - figure
     - A0 and B0, run R15
   * - VDD straps
     - 29 on M7, 0.544 um wide at a pitch of 10.8 um, centred at x = 5.184 +
       10.8k um (5.184 to 307.584 um), from y 2.151 to 194.409 um
   * - VSS straps
     - 29 on M7, 0.544 um wide at a pitch of 10.8 um, centred at x = 4.160 +
       10.8k um (4.160 to 306.560 um), from y 2.151 to 194.409 um
   * - feed points
     - 232 for each rail (29 straps crossed by 8 M8 straps)
   * - power at TT on the workload
     - 116.1 mW, of which 60.7 mW in the SRAMs, estimate

The top's M8 straps run west to east across the block, each rail every 24 um.
VDD straps are centred 6 um above the block's lower edge and every 24 um from
there (6 to 174 um), VSS straps 18 um above it and every 24 um from there (18
to 186 um). Every M8 strap is joined by vias to each M7 strap of its own rail
that it crosses. ``scripts/power_sources.tcl`` writes exactly these crossings
from the floorplan into the sign-off configuration as the block's feed points,
and the block's drop holds only for a top that feeds it there. A top with other
M8 positions must have the block's drop measured again at its own crossings.
The sign-off tool's notes for ASAP7 report M8 and M9 straps of 1.6 um passing
the rule deck.

The drop and power figures are estimates, because they rest on the assumed
SRAM power and on SRAM models that have a typical view only. The block's limit
is 3% per rail. The top's drop to the M8 straps adds to the block's, so the
chip's budget is shared between the two levels.

Clocks
------

``clk_core`` is 937.5 MHz (SDC period 1066.6 ps) and ``clk_reg`` 250 MHz. They
are asynchronous, and the block holds every crossing within itself. Both run at
100 MHz in scan shift.

Insertion delay
~~~~~~~~~~~~~~~

Each Liberty view carries two arcs on each clock pin, ``min_clock_tree_path``
and ``max_clock_tree_path``. They give the earliest and the latest clock sink
behind the pin, and the views hold no other latency. For ``clk_core`` the
earliest sink is an SRAM clock pin, which the tree clocks ahead of the
registers on purpose, and the latest is a register of the payload delay line.
The mean register arrival, which the port budgets count from, is not in the
views and is measured on the same database and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - figure
     - A0, run R15
     - B0
   * - ``clk_core``, earliest sink (``min_clock_tree_path``)
     - 211.6 ps at SS, 163.8 ps at TT, 135.6 ps at FF (rising); estimate,
       since the earliest sinks are SRAM clock pins, whose load is from their
       typical view
     - 217.7 ps at SS, 168.8 ps at TT, 140.0 ps at FF, run B6; estimate, as
       for A0
   * - ``clk_core``, latest sink (``max_clock_tree_path``)
     - 468.8 ps at SS, 365.0 ps at TT, 305.6 ps at FF (rising)
     - 468.3 ps at SS, 364.6 ps at TT, 305.4 ps at FF, run B6
   * - ``clk_core``, mean arrival at its 22,709 registers
     - 386.9 ps at SS, 242.7 ps at FF from an ideal edge at the pin; 403.7
       ps at SS, 305.4 ps at TT and 249.3 ps at FF with the BUFx4 that
       sign-off assumes at the clock input
     - the same tree and registers as A0
   * - ``clk_core``, latest register at a port against the mean
     - 44.8 ps at SS, 40.5 ps at TT, 39.6 ps at FF
       (``u_command.buffer[0][45]``, at most 53.3 ps), sign-off
     - the same tree and registers as A0
   * - ``clk_reg``, earliest and latest sink
     - 53.3 and 59.3 ps at SS, 40.3 and 45.1 ps at TT, 32.8 and 37.1 ps at FF
       (rising)
     - 53.4 and 59.2 ps at SS, 40.3 and 45.1 ps at TT, 32.8 and 37.1 ps at
       FF, run B6
   * - ``clk_reg``, mean arrival at its registers
     - 56.3 ps at SS, 34.9 ps at FF from an ideal edge at the pin (83
       register leaves); 67.3 ps at SS and 39.9 ps at FF with the BUFx4
     - the same tree and registers as A0

Every view figure is a rising-edge arrival counted from an ideal edge at the
block's pin, without timing derates, as the views are written. The means from
an ideal edge come from ``scripts/check_clocks.tcl`` on R15's final database
with its extracted parasitics and the functional constraints without their
driving cells; the means with the BUFx4 come from sign-off's clock check. Means
and port registers take each arrival midway between its early and late value,
as sign-off does.

Balancing the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints take the reference of every input and output delay
from ``at_mean_arrival`` of the sign-off SDC helper, which names the register
nearest the mean arrival of that clock. The budgets outside the block therefore
count from the mean register arrival inside it, and the top's register at the
other end of a port path must be clocked at that same time. The top's tree
delivers ``clk_core`` to the block's pin ahead of its own registers by the
block's mean insertion from the pin (386.9 ps at SS and 242.7 ps at FF in run
R15), and ``clk_reg`` by 56.3 and 34.9 ps.

A tree balanced at one corner is off at the other by the difference between the
two trees' corner scaling. The block's mean insertion at FF is 63% of that at
SS (run R15), and the top checks what is left at FF in flat timing. If the
block's registers are clocked later than the top's, the block's inputs gain
that time for setup and lose it for hold, and its outputs lose it for setup.

A tree builder that reads the clock-tree arcs of the views sees either the
SRAM pin, 175.3 ps ahead of the mean at SS, or the latest register, 81.9 ps
behind it (run R15). Neither is the balance point, so the top gives the builder
the mean register arrival as the pin's insertion delay. The SRAM clock pins are
clocked ahead of the registers inside the block, and the top balances nothing
for them.

Timing budgets
--------------

The block is closed against these budgets outside it, counted from the mean
register arrival of the port's clock.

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

The Liberty views were written one corner a session, from the functional
constraints with every ``set_driving_cell`` left out, so the top adds its own
driver, wires and derates once. Their port arcs count from the clock edge at
the block's pin and contain the insertion delay. Subtracting the mean arrival
from the pin gives an arc against the block's mean register. ``scan_en`` and
``test_mode`` have no arcs, since the functional mode holds them at 0. The
constant outputs (``host_awaddr[4:0]`` and ``[63:40]``, ``host_awlen[7:2]``)
come from tie cells and have no arc either. Setup and hold are the largest
constraint of any pin in the group, and clock to output is read at a load of
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - ports
     - A0, worst pin, run R15
     - B0
   * - MAC stream inputs
     - setup 37.7 ps at SS (``mac_tvalid``), hold 195.5 ps at FF
       (``mac_tdata[115]``)
     - setup 29.7 ps at SS (``mac_tvalid``), hold 192.4 ps at FF
       (``mac_tdata[87]``), run B6
   * - host inputs
     - setup -133.9 ps at SS (``host_wready``), hold 186.6 ps at FF
       (``host_wready``)
     - setup -130.0 ps at SS, hold 186.9 ps at FF (both ``host_wready``), run
       B6
   * - host outputs
     - clock to output at most 681.8 ps at SS (``host_bready``), at least
       306.7 ps at FF (``host_wdata[175]``)
     - at most 684.1 ps at SS (``host_bready``), at least 307.2 ps at FF
       (``host_wdata[175]``), run B6
   * - command inputs
     - setup -23.0 ps at SS (``cmd_valid``), hold 199.9 ps at FF
       (``cmd_data[66]``)
     - setup 20.9 ps at SS (``cmd_valid``), hold 196.5 ps at FF
       (``cmd_data[66]``), run B6
   * - ``cmd_ready``
     - clock to output at most 675.5 ps at SS, at least 395.1 ps at FF
     - at most 680.8 ps at SS, at least 401.9 ps at FF, run B6
   * - ``evt_ready``
     - setup 13.8 ps at SS, hold 192.2 ps at FF
     - setup 17.3 ps at SS, hold 192.0 ps at FF, run B6
   * - event outputs
     - clock to output at most 630.5 ps at SS (``evt_data[67]``), at least
       309.9 ps at FF (``evt_data[54]``)
     - at most 631.6 ps at SS (``evt_data[67]``), at least 310.2 ps at FF
       (``evt_data[64]``), run B6
   * - register port inputs
     - setup 270.3 ps at SS (``reg_req``), hold 12.7 ps at FF
       (``reg_wdata[5]``), on ``clk_reg``
     - setup 271.8 ps at SS (``reg_req``), hold 9.8 ps at FF
       (``reg_wdata[5]``), run B6
   * - register port outputs
     - clock to output at most 223.7 ps at SS (``reg_rdata[1]``), at least
       110.0 ps at FF (``reg_rdata[15]``), on ``clk_reg``
     - at most 224.4 ps at SS (``reg_rdata[1]``), at least 110.3 ps at FF
       (``reg_rdata[15]``), run B6

Hold at the top
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - A0, run R15
     - B0
   * - hold at FF, block alone, both modes
     - +6.1 ps after 5 ps of hold uncertainty (``u_tracker.nx_length[7]``
       to ``ev_data[47]``), sign-off
     - +3.2 ps after 10 ps of hold uncertainty, run B6
   * - setup at SS, functional mode
     - +16.3 ps, sign-off
     - +4.4 ps, run B6
   * - output hold at FF
     - 50.9 ps (``host_wdata[180]``), sign-off
     - VDD 1.40% (9.80 mV), VSS 1.01% (7.09 mV), estimate, run B6

Flat timing of a block inside its top has read 4 to 6 ps worse hold than the
block timed alone (the sign-off tool's notes for ASAP7 at 20,000 cells and
more). The views have an ideal clock edge at the pin and none of the top's
wiring, and flat timing has both. The block is handed off with its hold
uncertainty and its slack at FF together above 6 ps on every internal path
(A0: 5 ps and +6.1 ps; B0: 10 ps and +3.2 ps). The top keeps 6 ps of hold margin on every path that it
times into or out of the block against the views, and repairs to that figure
rather than to zero. Paths through the SRAMs time on their typical-only view
with a 10% derate and are estimates.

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
rises), and a frame started earlier is dropped whole.

Test
----

``scan_in[7:0]`` and ``scan_out[7:0]`` are on the south edge. Chains 0 to 6 are
on ``clk_core`` and chain 7 on ``clk_reg``. ``test_mode`` must be 1 whenever
``scan_en`` is 1. The chains invert.
