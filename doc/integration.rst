Integration notes
=================

``rxm_top`` is delivered as one flat hard block with its 12 SRAMs inside. The
chip top places it from its abstract (LEF), times it from its Liberty views at
SS, TT and FF, feeds its supply from M8 and balances its clock tree to the block's
insertion delay. The ports and their behaviour are specified in
:doc:`interface`. ``make views`` writes the hand-off views of a final database:
the abstract, a Liberty view and a SPEF for each corner, the netlist and the
SDC of each mode.

Every figure measured on a layout names the run that gave it. Run R2 is the A0
database before timing closure, and its figures stand until a closed A0 run
replaces them row by row. B0 is made from the routed A0 database by the ECO and
keeps its ports, pins, outline and clock tree, and its rows are filled from its
own run.

Revision figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - A0
     - B0
   * - setup WNS at SS, sign-off
     - +16.3 ps (`u_tracker.notice_pend[10]` to `ev_data[83]`), run E2 (A0's
       ECO with SRAM tap repeaters, a whole reroute and a mending session on
       R14's routed database, commit aa8bc7e). E1: +16.1 ps
     - +6.1 ps, run B5 (``make b0`` on E2; ``signoff run --only
       slack,electrical``); B4 (on E1): +14.5 ps
   * - hold WNS at FF, sign-off
     - +6.1 ps (`u_tracker.nx_length[7]` to `ev_data[47]`), E2. E1: +6.0 ps
     - +3.0 ps with 10 ps of hold uncertainty, B5; B4: -0.2 ps
   * - worst transition on data pins
     - 0 pins over 150 ps; worst 143.8 ps at SS (`u_match.m1_match[10]/D`),
       135.5 ps at TT, 139.8 ps at FF, E2
     - 91 pins over 110 ps at SS (37 at TT, 33 at FF), worst 156.6 ps
       (`place18705/A`); missed, B5
   * - worst transition on clock pins
     - 59.0 ps at SS, 35.2 ps at FF, 0 of 22,804 over 90 (own checks); 41.8 ps
       at TT (sign-off), E2
     - B0 keeps A0's clock tree; the SRAM tap wires, which B0 may not change,
       have repeaters in E2 so as to stay under 110 ps
   * - static IR drop
     - VDD 1.42% (9.94 mV), VSS 1.04% (7.25 mV), static at TT on the
       workload, estimate, run E2
     - see B5's record

A0 is signed off on E2 (SIGNOFF PASS, 28 checks), but E2 was built in a
copy of R14's build folder, so it is not the release database; the release
runs ``make signoff`` from an empty folder. B5, B0's ECO on E2, meets setup,
hold and the share limits at sign-off but misses B0's 110 ps data transition
on 91 pins (record B5). B0's stage now starts with repeaters on the data nets
that A0's route drew round the SRAMs (record D1); that stage has not yet been
routed. Run R15 is A0's release build from an empty folder (record R15).

The IR drop and every path into or out of an SRAM are estimates: the SRAM
views are typical only, their LEF obstructions stand in for their layout, and
their power is the assumed 4 mW for each 256x256 SRAM and 2 mW for each other
one. The rows below that name run R2 describe the A0 database before closure;
pins, layers, straps and feed points are made by the same scripts in R8, but
their positions were not read again from R8.

Outline and pins
----------------

The outline is the die, with the origin at its lower left corner. Every
interface is held to one edge by the pin script. Pins on the west and east
edges are on M4, pins on the north and south edges on M5. The pin placer
chooses the positions along each edge, so they can move between A0 runs. B0
keeps those of the final A0 database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - figure
     - A0
     - B0
   * - die
     - 311.904 x 196.56 um (61,308 um2), run R2 (A0 before closure)
     - not built
   * - core
     - 307.584 x 192.24 um, inset 2.16 um on every side, run R2 (A0 before
       closure)
     - not built
   * - signal pins
     - 1,019, each 0.024 x 0.084 um and touching the die edge, at least
       0.144 um apart, run R2 (A0 before closure)
     - not built

The positions below are pin centres along the edge: x on the north and south
edges, y on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 36 12

   * - interface
     - ports
     - edge, layer
     - A0
     - B0
   * - MAC stream
     - ``mac_*``
     - west, M4
     - 291 inputs at y 79.356 to 121.116 um, run R2 (A0 before closure)
     - not built
   * - host write
     - ``host_*``
     - east, M4
     - 364 outputs and 5 inputs at y 64.092 to 117.084 um, run R2 (A0 before
       closure)
     - not built
   * - command
     - ``cmd_*``
     - north, M5
     - 129 inputs and 1 output at x 154.956 to 173.532 um, run R2 (A0 before
       closure)
     - not built
   * - event
     - ``evt_*``
     - north, M5
     - 129 outputs and 1 input at x 140.124 to 177.420 um, run R2 (A0 before
       closure)
     - not built
   * - register
     - ``reg_*``
     - south, M5
     - 44 inputs and 33 outputs at x 149.916 to 162.300 um, run R2 (A0
       before closure)
     - not built
   * - core clock
     - ``clk_core``
     - south, M5
     - x 59.628 um, run R2 (A0 before closure)
     - not built
   * - register clock
     - ``clk_reg``
     - south, M5
     - x 149.484 um, run R2 (A0 before closure)
     - not built
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     - south, M5
     - x 152.652 um and 150.204 um, run R2 (A0 before closure)
     - not built
   * - scan inputs
     - ``scan_in[7:0]``
     - south, M5
     - x 2.028 um (chain 0) to 3.036 um (chain 7), run R2 (A0 before closure)
     - not built
   * - scan outputs and test
     - ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - south, M5
     - x 149.628 to 161.724 um, ``scan_en`` at 155.676 um, ``test_mode`` at
       159.132 um, run R2 (A0 before closure)
     - not built

The final DEF and the abstract of run R2 give the same layer and position for
every pin. The top reaches each pin from outside the outline on the pin's own
layer.

Layers
------

The block routes signals on M1 to M7. M8 and M9 belong to the top, for its
power grid and for its own wires over the block. The abstract obstructs M1 to
M7 over the whole outline, so the top passes over the block on M8 and M9 only.
Run R2 has 6,374 um of signal wire on M7 and no shape of any kind on M8 or M9.

The kit's SRAMs are abstracts without layout, and the block's GDS holds them as
empty cells (run R2's final stage: ``LEF Cell 'fakeram_256x64' ignored. Matches
GDS_ALLOW_EMPTY.``). What the top's DRC and LVS report over the 12 SRAM outlines
rests on the SRAM LEFs, which obstruct M1 to M4, and is an estimate there.

Supply
------

The block's supply pins are its M7 straps of VDD and VSS. They run south to
north over the core in pairs, with each VSS strap to the west of its VDD
strap, and stand on the block's grid of M1 and M2 rails and M5 and M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15

   * - figure
     - A0
     - B0
   * - VDD straps
     - 29 on M7, 0.544 um wide at a pitch of 10.8 um, centred at x = 5.184 +
       10.8k um (5.184 to 307.584 um), from y 2.151 to 194.409 um, run R2 (A0
       before closure)
     - not built
   * - VSS straps
     - 29 on M7, 0.544 um wide at a pitch of 10.8 um, centred at x = 4.160 +
       10.8k um (4.160 to 306.560 um), from y 2.151 to 194.409 um, run R2 (A0
       before closure)
     - not built
   * - feed points
     - 232 for each rail (29 straps crossed by 8 M8 straps), run R2 (A0 before
       closure)
     - not built
   * - static IR drop at TT on the workload
     - VDD 1.28% (9.0 mV), VSS 0.86%, estimate, run R2 (A0 before closure)
     - not built
   * - power at TT on the workload
     - 105.6 mW, of which 60.8 mW in the SRAMs, estimate, run R2 (A0 before
       closure)
     - not built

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
SRAM power (4 mW for each 256x256 SRAM and 2 mW for each other SRAM) and on
SRAM models that have a typical view only. The block's limit is 3% per rail.
The top's drop to the M8 straps adds to the block's, so the chip's budget is
shared between the two levels.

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
   :widths: 30 45 15

   * - figure
     - A0
     - B0
   * - ``clk_core``, earliest sink (``min_clock_tree_path``)
     - 190.1 ps at SS, 124.4 ps at FF (rising), E1's views; estimate, since
       the earliest sinks are SRAM clock pins, whose load is from their
       typical view. R14: 189.2 and 123.7 ps; R2 (A0 before closure): 245.4
       and 153.8 ps
     - 190.2 ps at SS, 124.4 ps at FF (rising), B4's views; estimate, as for
       A0
   * - ``clk_core``, latest sink (``max_clock_tree_path``)
     - 468.2 ps at SS, 305.2 ps at FF (rising), E1's views. R14: 465.4 and
       303.2 ps; R2: 482.5 and 305.8 ps
     - 470.7 ps at SS, 307.2 ps at FF (rising), B4's views
   * - ``clk_core``, mean arrival at its registers
     - 402.2 ps at SS, 248.5 ps at FF over 22,709 registers, with the BUFx4
       that sign-off assumes at the clock input, R14's sign-off run and own
       checks. R2: 384.2 and 242.9 ps from an ideal edge at the pin (403.2 ps
       at SS with the BUFx4)
     - not built
   * - ``clk_core``, registers at the ports
     - 368.7 to 409.0 ps at SS, 232.0 to 271.8 ps at FF, run R2 (A0 before
       closure)
     - not built
   * - ``clk_reg``, earliest and latest sink
     - 53.3 and 59.2 ps at SS, 32.8 and 37.0 ps at FF (rising), E1's views
       (R14's the same).
       R2: 59.9 and 74.3 ps at SS, 37.7 and 50.1 ps at FF
     - not built
   * - ``clk_reg``, mean arrival at its 84 registers
     - 67.2 ps at SS, 43.9 ps at FF, run R2 (A0 before closure)
     - not built
   * - ``clk_reg``, registers at the register port outputs
     - 62.1 to 72.0 ps at SS, 39.2 to 48.7 ps at FF, run R2 (A0 before
       closure)
     - not built

Every figure is a rising-edge arrival counted from an ideal edge at the block's
pin, without timing derates, as the views are written. Means and port registers
take each arrival midway between its early and late value, as sign-off does.
The registers at the ports are those joined to a port through buffers only (290
MAC inputs, 329 host outputs, 130 command and event ports and the 33 register
port outputs). The host inputs pass through logic before their registers. With
the BUFx4 that sign-off assumes at each clock input, the mean arrivals read
403.2 ps at SS and 249.9 ps at FF for ``clk_core``, and 80.0 and 49.6 ps for
``clk_reg`` (run R2), which agree with sign-off's own figures for that run
within 0.5 ps.

Balancing the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints take the reference of every input and output delay
from ``at_mean_arrival`` of the sign-off SDC helper, which names the register
nearest the mean arrival of that clock. The budgets outside the block therefore
count from the mean register arrival inside it, and the top's register at the
other end of a port path must be clocked at that same time. The top's tree
delivers ``clk_core`` to the block's pin ahead of its own registers by the
block's mean insertion (384.2 ps at SS and 242.9 ps at FF in run R2), and
``clk_reg`` by 67.2 and 43.9 ps.

A tree balanced at one corner is off at the other by the difference between the
two trees' corner scaling. The block's mean insertion at FF is 63% of that at
SS (run R2), and the top checks what is left at FF in flat timing. If the
block's registers are clocked later than the top's, the block's inputs gain
that time for setup and lose it for hold, and its outputs lose it for setup.

A tree builder that reads the clock-tree arcs of the views sees either the
SRAM pin, 138.8 ps ahead of the mean at SS, or the latest register, 98.3 ps
behind it (run R2). Neither is the balance point, so the top gives the builder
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
above gives an arc against the block's mean register. ``scan_en`` and
``test_mode`` have no arcs, since the functional mode holds them at 0.

.. list-table::
   :header-rows: 1
   :widths: 25 50 15

   * - ports
     - A0, worst pin
     - B0
   * - MAC stream inputs
     - setup -18.8 ps at SS (``mac_tvalid``), hold 202.5 ps at FF
       (``mac_tdata[142]``), run R2 (A0 before closure)
     - not built
   * - host inputs
     - setup -126.8 ps at SS (``host_wready``), hold 204.3 ps at FF
       (``host_bresp[1]``), run R2 (A0 before closure)
     - not built
   * - host outputs
     - clock to output at 10 fF at most 666.3 ps at SS (``host_bready``), at
       least 291.2 ps at FF (``host_wdata[186]``), run R2 (A0 before closure)
     - not built
   * - command inputs
     - setup -77.6 ps at SS (``cmd_valid``), hold 215.5 ps at FF
       (``cmd_data[98]``), run R2 (A0 before closure)
     - not built
   * - ``cmd_ready``
     - clock to output at 10 fF at most 645.1 ps at SS, at least 372.8 ps at
       FF, run R2 (A0 before closure)
     - not built
   * - ``evt_ready``
     - setup 8.6 ps at SS, hold 196.5 ps at FF, run R2 (A0 before closure)
     - not built
   * - event outputs
     - clock to output at 10 fF at most 595.6 ps at SS (``evt_data[29]``), at
       least 306.2 ps at FF (``evt_data[62]``), run R2 (A0 before closure)
     - not built
   * - register port inputs
     - setup 164.6 ps at SS (``reg_req``), hold 30.1 ps at FF
       (``reg_wdata[2]``), on ``clk_reg``, run R2 (A0 before closure)
     - not built
   * - register port outputs
     - clock to output at 10 fF at most 314.7 ps at SS (``reg_rdata[27]``), at
       least 103.4 ps at FF (``reg_ack``), on ``clk_reg``, run R2 (A0 before
       closure)
     - not built

Hold at the top
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 15

   * - figure
     - A0
     - B0
   * - hold at FF, block alone, both modes
     - -9.2 ps, 117 endpoints, -301 ps in all, worst on the scan input of
       ``u_tracker.g_slot[7].loc_q[8]``, run R2 (A0 before closure)
     - not built
   * - setup at SS, functional mode
     - -15.7 ps, 90 endpoints, -369 ps in all, run R2 (A0 before closure)
     - not built
   * - registers at the ports against the mean arrival
     - 24.9 ps at SS, 29.0 ps at FF (at most 53.3 ps), run R2 (A0 before
       closure)
     - not built

Flat timing of a block inside its top has read 4 to 6 ps worse hold than the
block timed alone (the sign-off tool's notes for ASAP7 at 20,000 cells and
more). The views have an ideal clock edge at the pin and none of the top's
wiring, and flat timing has both. The block is therefore handed off with at
least 6 ps of hold slack at FF, counted after its hold uncertainty (5 ps in A0,
10 ps in B0), and the top keeps the same 6 ps on every path that it times into
or out of the block against the views, repairing to that figure rather than to
zero. Run R2 is 15.2 ps short of the block's share. Its figures include SRAM
paths, which time on the SRAMs' typical-only view with a 10% derate and are
estimates. The worst paths named above run between flops.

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
