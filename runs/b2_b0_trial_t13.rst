B2: B0's ECO stage on the T13 database, by threshold flavours
=============================================================

T13 is the final database of R10's routed database after A0's ECO stage of
commit 08843ba and the final stage (record :doc:`r11_flavour_eco`, "The
separate extraction, tried"). Its whole sign-off run is recorded in
:doc:`r13_clean_build`: setup +16.4 ps at SS and hold +5.9 ps at FF are met,
and only the pending slew row is open. It is the first A0 database that meets
setup at sign-off and passes DRC, LVS and the router-rule check, so B0's stage
was tried on it while run R13 routed.

What was run
------------

``make b0``'s three ECO commands and its final-stage command, by hand, with
4 threads, in a clone of commit 5e27072 whose ``build/rxm`` was T13's folder
(``make`` itself would have rebuilt A0 from synthesis there). ``ECO_ADD_CELLS``
was not set, so the stage changed threshold flavours only: the router cannot
route an ECO of this block on this machine (record :doc:`r11_flavour_eco`).
Then ``signoff run signoff/rxm_b0.toml`` (without ``--record``) on the B0
database, with T13's final database under ``[frozen]``.

The ECO, on its own extraction
------------------------------

Under B0's constraints (10 ps hold uncertainty, 110 ps data transition),
excerpts of the stage's logs::

  timing routed, extracted: setup WNS 13.5 ps, TNS 0.0 ps at ss; hold WNS 0.9 ps, TNS 0.0 ps at ff
  electrical routed, extracted: 3390 slew and 0 capacitance violations
  frozen: 25381 SRAMs, registers and clock gates; held: 6134 clock buffers, 7981 clock nets
  hold endpoints from input ports short of 11 ps: 18
  eco flavours: 799 slew drivers or their drivers to SLVT
  eco flavours: 166 slew drivers or their drivers to SLVT
  eco flavours: 30 hold endpoints short, 38 cells on their paths to a slower flavour
  eco cells: 0 added, 0 resized, 997 flavour swaps, 0 moved, 0 removed
  eco wires: every one of 148377 routed nets keeps its wire
  timing repaired, extracted: setup WNS 13.5 ps, TNS 0.0 ps at ss; hold WNS 3.2 ps, TNS 0.0 ps at ff
  electrical repaired, extracted: 1799 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - figure (B0's constraints)
     - T13 (A0 final)
     - B0 after the flavour ECO
   * - setup WNS at SS, sign-off
     - +16.4 ps (``host_wready`` to ``host_wstrb[3]``)
     - +16.4 ps (the same path)
   * - hold WNS at FF, sign-off
     - +0.9 ps on the flow's extraction (sign-off read A0 at 5 ps
       uncertainty: +5.9 ps)
     - +2.6 ps (``cmd_data[15]`` to ``u_command.buffer[0][15]``, whose setup
       slack at SS is 96.2 ps)
   * - data pins over 110 ps at SS, sign-off
     - 3,390 on the flow's extraction
     - 1,776 (414 at TT, 493 at FF); worst ``sram_clock_buffer_5/A`` at
       268.5 ps, then ``_144803_/B`` at 151.9 ps
   * - cells added, resized, moved
     -
     - 0, 0, 0; 997 flavour swaps (0.68% of 147,308 cells)
   * - frozen cells changed
     -
     - none; sign-off's frozen check passes 6 of 6

The hold fixes fell where the plan expected them. Of the 18 port paths short
of the port margin (11 ps at FF on the flow's extraction), 17 were mended by a
slower flavour on their path; the worst hold endpoint left at sign-off is the
command port path ``cmd_data[15]``, with 96.2 ps of setup slack at SS. The
SRAM-output paths into the payload's delay line
(``u_unexpected.buf_data`` to ``u_payload.dr_data``) follow at +3.2 to +4.0
ps, each with over 500 ps of setup slack. The worst B0 hold endpoints at
sign-off, with their setup slack at SS:

.. code-block:: text

   hold   setup  (ps)
    2.6    96.2  cmd_data[15] -> u_command.buffer[0][15]
    3.2   608.0  u_unexpected.buf_data[0][93] -> u_payload.dr_data[93]
    3.5   525.4  u_unexpected.buf_data[1][10] -> u_payload.dr_data[10]
    3.6   667.7  u_unexpected.buf_data[0][244] -> u_payload.dr_data[244]
    3.9   165.4  u_tracker.nx_length[9] -> ev_data[49]

Most of the 1,776 slew misses are the scan enable's tree to the clock gates'
``SE`` pins (up to 148.2 ps), inputs of hold buffers (up to 134.3 ps) and the
SRAM tap wire of ``u_match.u_tag1`` (268.5 ps), which A0 misses too. A faster
flavour cannot bring them under 110 ps; they need buffers or larger drivers,
and so a routed ECO.

B0's sign-off run, stopped
--------------------------

The run was started with the kernel's out-of-memory score of 1,000, so that it
would be the process to end if R13's detailed route, which takes up to 46 GB
of the machine's 47, needed the memory. It did, 1,568 s in. The checks that
ended before that::

  PASS  size, structure, design, grid, bench, equiv, coverage, placement
  PASS  frozen       6 of 6 items passed
  PASS  crossings, gatesim
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1776 pins over; worst sram_clock_buffer_5/A 0.2685 ns (at most 0.11), _144803_/B 0.1519 ns (at most 0.11)
  PASS  parasitics, corners
  PASS  slack        36 of 36 items passed
  PASS  macros, power

DRC, the router-rule check, IR drop, mutants, clocks, the SDC checks, goals and
the record check did not run, so there is no verdict for ``rxm_b0``.

What failed or went unchecked
-----------------------------

- B0's slew: 1,776 pins over 110 ps at SS. Not met, and not reachable by
  threshold flavours.
- The ECO's own reading after its swaps was setup WNS -2,339.6 ps, against
  +13.5 ps on the extraction that followed and +16.4 ps at sign-off. A session
  that applies the same 997 swaps at once to T13's database and reads the same
  SPEF reads +13.5 ps. The wrong reading comes from the order of swaps and
  slack queries in one session; its cause was not traced. The hold swaps'
  setup guard reads the setup slack through each cell's output in that
  session, so a wrong reading can keep a swap from being made; whether it did
  here was not checked. The stage's summary line is wrong after many swaps. R12's stage showed the
  same kind of gap (+4.9 ps in the session, +13.5 ps in the next).
- The project's share check (``scripts/check_eco.tcl``, the command of
  ``make check-eco``) was run by hand on the two databases, without the B0
  sign-off report, which the stopped run did not write. It passed 4 of 4: no
  frozen register, clock gate or SRAM changed; 997 cells changed (all flavour
  swaps, which it counts as resized), 0.68% of 147,308; hold buffers 6.38% of
  the cell area (13,631 buffers, 1,365.0 um2).
- B0 on T13 is a trial: T13 is not a database made by ``make signoff`` from
  an empty build folder.
