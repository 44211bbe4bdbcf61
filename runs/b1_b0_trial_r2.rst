B1: B0's ECO stage tried on R2's final database
===============================================

No routed A0 database meets setup yet, so B0's stage (``flow/eco.tcl`` with
``REVISION=b0`` and ``constraints/rxm_b0_flow.sdc``) was tried on the final
database of run R2, which carries the RTL of commit 60ab29d. It was started by
hand, with 3 threads, on the script of commit 5ef2acb, beside runs R6 and R7.
The run shows B0's repair on a real routed block. It is not B0: R2 misses
A0's setup, and the trial's detailed route was stopped.

First attempt
-------------

The first attempt held every register, clock gate and SRAM with dont_touch.
``repair_design`` then stopped with ``RSZ-3006``: dont_touch on a register
bars a buffer in front of its data pin (``u_payload.fifo_data[143]``). The
stage now holds only the clock buffers and clock nets with dont_touch. No new
size can reach a register or clock gate, since the dont-use list bars every
scan flop and clock gate, and an SRAM has no other size; every cell that the
repair neither adds nor resizes is locked during legalisation. The stage fails
if a register, clock gate or SRAM changed all the same, and so does
``scripts/check_eco.tcl`` (``make check-eco-bad`` shows it failing on a copy
with one scan flop moved by a site).

Second attempt
--------------

Extraction with the kit's rules under B0's constraints (10 ps hold
uncertainty, 110 ps data transition)::

  timing routed, extracted: setup WNS -15.7 ps, TNS -368.8 ps at ss; hold WNS -14.2 ps, TNS -2203.0 ps at ff
  electrical routed, extracted: 5844 slew and 0 capacitance violations
  frozen: 23480 SRAMs, registers and clock gates; held: 2322 clock buffers, 2418 clock nets
  hold before the repair: 977 endpoints under 0 ps

The 20 worst hold endpoints are all scan inputs (``/SI``), between registers of
different gated branches (write FIFO entries, tracker slots, the delay line of
the payload), with 856 to 912 ps of setup slack. None of them is a host-port or
SRAM-output path, against the expectation of the plan.

Repair, on the extracted parasitics of the unchanged nets::

  [INFO RSZ-0034] Found 1373 slew violations.
  [INFO RSZ-0039] Resized 317 instances.
  [INFO RSZ-0038] Inserted 1686 buffers in 1333 nets.
  [INFO RSZ-0046] Found 3217 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3070 hold buffers.        (hold WNS +3.0 ps against its 3 ps margin)
  hold endpoints given delay cells: 0, 0 left for want of setup slack
  eco cells: 4756 added, 171 resized, 0 flavour swaps, 146 moved, 0 removed
  eco nets: 9526 to route again
  overflow eco: 0

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the repair, before routing
   * - hold WNS at FF (B0)
     - -14.2 ps, 977 endpoints
     - +3.0 ps on the repair's estimate
   * - slew violations (110 ps)
     - 5,844 counted by OpenSTA at extraction, 1,373 nets found by repair
     - 0 nets left by repair
   * - changed cells
     -
     - 5,073 (4,756 added, 171 resized, 146 moved), 3.80% of 133,538
   * - frozen cells changed
     -
     - none

What was not done
-----------------

- The detailed route of the 9,526 touched nets was stopped at 10% of its first
  iteration, at 24.9 GB, by a watchdog that ends the trial when the machine
  has under 4 GB free: runs R6 and R7 were placing beside it. So there is no
  extracted figure after the repair, no B0 database, and no B0 sign-off run.
- The counts of 5,844 and 1,373 were not reconciled. The first is OpenSTA's
  violation count after extraction, the second the count that repair_design
  reports.
- The share of hold-buffer area after the ECO was not measured, since no
  database was written.
