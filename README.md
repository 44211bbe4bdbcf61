# Rajkot-RXM

Rajkot-RXM is the cut-through receive and MPI tag-match block of a 200 Gb/s
fabric NIC. It takes frames from the MAC on a 256-bit stream, matches each
message header against the posted receives in MPI order (a 4-way hashed table
in SRAM and a wildcard list in flops), and writes the payload into the host
buffer over a 256-bit AXI4 write port while the frame is still arriving.
Messages that match nothing wait in an unexpected list and an overflow buffer
until an append claims them. The block is one flat level in ASAP7 at 937.5 MHz
with 12 SRAMs, about 151,000 cells and 27,300 flops after synthesis. Revision
A0 is implemented first; revision B0 is a hold and transition ECO on the routed
A0 database.

![global-routed layout of run R18, A0 of the RTL of commit 82ad031: SRAMs by name, cell density shaded](runs/groute_r18_density_small.png)

The RTL was mended after the layouts of the last release candidate (commits
809fa47, 5ec4105 and 258f9b7): an unlink that meets the header of a message
consuming its use-once receive answers NOT_FOUND, notices that find the event
port full behind a waiting completion are dropped and counted, and a seed
write or sequence load that meets an append is carried out ahead of it or
rejected. Commits 65d868f and 8b7af45 then reworked the unexpected list and
the overflow buffer: every overflow beat has a link, so a message is aborted
for overflow space only when fewer beats are free than it needs; a frame that
has already failed by the lookup's last stage is not listed; and every abort
takes back the newest message, entry and beats, in the next cycle, whatever
the list walker is doing. The list remains a chain in arrival order. Commit
82ad031 lets an entry given back be the spare of the very next message, so
the 256th message is listed right behind a take-back, and refills a full
list in the cycle of the claim, so the tail's relink can no longer meet a
search that holds the tail's link.

**Status at this commit: no layout of this RTL has been finished, and
neither revision of it is signed off.** The RTL has not changed since commit
82ad031.

- Last signed-off layout: A0 run R15 (commit 1de2f52, RTL of commit
  777715d, before every mend above), SIGNOFF PASS with `--release`. B0 on
  it, run B6 (commit 1ec2fd0), is SIGNOFF OPEN on 3 data pins over 110 ps.
- Last finished layout: A0 run R16 (flow of commit cb0fdc5, RTL of commit
  258f9b7, with the first mends but before the rework of the list and the
  overflow buffer), SIGNOFF FAIL on one data pin (`wire17213/A`, 283.2 ps at
  SS against 150 ps) that the ECO's port step of commit 9fd5502 answers.
- Layout of this RTL: run R19, `make gds THREADS=8` from an empty build
  folder at commit e8f23f9 (record `runs/r19_list_spare_repeat.rst`),
  reached the second iteration of its detailed route and was stopped there
  with this commit (the route does not resume, so it runs again). The ECO, the final database, A0's sign-off, B0's two ECO
  passes and B0's sign-off follow. Run R18, of the same RTL and flow,
  reached global routing and was lost with its build folder.

So every finished layout still has receive defects that the RTL now mends:
R15 and B6 free list entries and overflow space only from the oldest end
and have the defects that the first mends answer (an unlink reply, notices
behind a waiting completion, a seed write or sequence load that meets an
append), and R16 aborts messages for space that is free (overflow space freed by a
claim on a page that still holds a listed beat, two short aborted frames in
a row, the 256th message behind a take-back) and can write a stale link when
an append claims the tail of a full list.

There is no release and no tag `v1.0`. A0 figures in this README come from
R16 (sign-off and own checks at commit cb0fdc5), with R15 beside them; B0
figures come from B6. The integration notes and hand-off views are R15's.
Bench, coverage and mutant figures of the current RTL are given under "What
is closed and what is open".

## Targets and results

A0 figures come from R16. Sign-off figures are SS for setup and FF for hold,
with 5% OCV, after extraction with the kit's rules. The last column gives the
signed-off release candidate of the RTL before the mends (R15, SIGNOFF PASS
with `--release`, record `runs/r15_release_build.rst`) for comparison.

| target | specification | R16 (RTL of 258f9b7) | R15 (RTL of 777715d) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL with `--record`: 27 passed, electrical failed (one data pin); the `rxm` rows of `runs/signoff.csv` are R16's | PASS with `--release`, 29 passed |
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | +2.7 ps (`host_wready` to `host_wdata[165]`) | +16.3 ps |
| hold at FF, sign-off | 5 ps uncertainty | +4.2 ps (`u_event.g_entry[7].entry[0]` to `u_event.g_entry[5].entry[0]`, scan input) | +6.1 ps |
| ECO stage, flow extraction |  | routed -34.0 / +4.7 ps, 42 slew; repaired and routed again +4.3 / +3.7 ps, 1 slew; mended by 84 flavour swaps, +4.3 / +4.2 ps | routed -4.5 / +3.0 ps; final +16.3 / +6.1 ps |
| ECO cells |  | 43 added (4 of them clock relays), 3 resized, 9 moved, 246 + 84 flavour swaps; the clock step sized up 3 clock drivers in 5 steps | 45 added, 3 resized, 1 moved, 79 flavour swaps |
| detailed route | no DRC marker, every net routed | 0 markers, every net; route stage 4,877 s and 45.7 GB, the ECO's whole reroute 6,430 s and 45.8 GB | 0 markers, every net |
| port registers against the mean arrival | at most 5% of the period (53.33 ps) | 35.4 ps at SS (`u_command.buffer[0][62]`), 0 of 1,076 over | 44.8 ps |
| clock spread (`clk_core` registers) | at most 60 ps at SS, 50 ps at FF | 82.8 / 62.9 ps (own checks); fails, pending row | 99.8 / 74.6 ps |
| insertion delay (`clk_core`) | mean at most 450 ps at SS | 406.2 ps (378.5 to 461.3) | 403.7 ps |
| SRAM clock advance at FF | at least 60 ps | 11 of 12 SRAMs at least 62.3 ps; `u_match.u_tag0` 35.9 ps: missed (its tap path took an ECO relay) | every SRAM at least 69.3 ps |
| clock-net slew | 90 ps on every pin of every clock net, every corner; sign-off's 60 ps at TT | every pin of the clock network: worst 79.1 ps at SS (`clkbuf_leaf_660_clk_core_regs/A`), 0 of 40,057 pins over 90; 75.7 ps at TT, 77.5 ps at FF (own checks); register clock pins 42.5 ps at TT (sign-off) | register, gate and SRAM clock pins only; tree buffer inputs not read then |
| data slew | at most 150 ps | 1 pin over at every corner: `wire17213/A` 283.2 ps at SS, 263.7 at TT, 254.7 at FF; missed (mend in commit 9fd5502, not yet run) | 0 pins over; worst 143.8 ps |
| IR drop | at most 3% per rail | VDD 1.35% (9.45 mV), VSS 0.90% (6.33 mV), static, estimate | 1.42% / 1.04% |
| power |  | 116.2 mW at TT on the workload, estimate | 116.1 mW |
| DRC, LVS, router rules | no violation | all pass; router rules 0 markers | all pass |
| signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| scan shift | every chain | 8 of 8 chains on the final netlist | 8 of 8 chains |
| cells | about 116,000 after synthesis | 117,575 after synthesis (15,595.3 um2, core unchanged), 147,712 final | 116,324 and 147,353 |
| SLVT share | at most 32% | 4.23% | 4.04% |
| hold-buffer area | under 8% of cell area | 6.08% (13,034 buffers) | 6.38% |
| die area (goal) | at most 70,100 um2 (62,100 um2 for the RTL before the rework) | 61,308 um2 (311.904 x 196.56 um); the RTL of commit 82ad031 gives 69,695 um2 (332.64 x 209.52 um) | the same |
| RTL proof, equivalence with synthesis | proved | both pass (34 of 71,211 compare points rest on 20,000 random cycles, as sign-off notes) | both pass |
| bench runs | all pass | 12 of 12 runs (16 of 16 items) | 9 of 9 runs (13 of 13 items) |
| headers / W beats per 1000 cycles | at least 500 / 1000 | 500 / 1000 (headers as the sustained rate) | 500 / 1000 |
| first write latency | at most 12 cycles | 9 | 9 |
| line and branch coverage | 90% | 99.9% (1,942 of 1,944 lines), 99.8% (812 of 814 branches) | 100%, 100% |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30 (93.3%) and 20 of 20 | 96.7% and 100% |
| gate-level bench | passes | 24 of 24 items on R16's netlist | 18 of 18 items |
| protocol models | no error | pipeline 1,599,117 states, no error (RTL of 295492c, `make model`) | the same |

B0 (10 ps hold uncertainty, 110 ps data transition) of the RTL before the
mends, by `make b0` on R15's final database in R15's folder (B6, two passes
with the detour session, commit 1ec2fd0) and on E2 (B5, one pass, commit
aa8bc7e). B0 of the mended RTL is to be made on A0's next final database;
these figures are not of the mended RTL:

| target | specification | B6 (on R15) | B5 (on E2) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (`make signoff-b0 SIGNOFF_ARGS=--record`): 28 passed, frozen among them; open: electrical (slew at SS, pending row); its figures are the `rxm_b0` rows of `runs/signoff.csv` | not passed: the whole run was killed for memory after 13 checks; `--only slack,electrical` gave FAIL (slew open, and a pending row for hold with nothing under it, since removed) |
| setup at SS | met | +4.4 ps at sign-off (`u_tracker.notice_pend[8]` to `ev_data[91]`) | +6.1 ps at sign-off |
| hold at FF | met, 10 ps uncertainty | +3.2 ps at sign-off (`u_unexpected.buf_data[1][35]` to `u_payload.dr_data[35]`) | +3.0 ps at sign-off |
| data slew | at most 110 ps | 3 pins over at SS, none at TT or FF, at sign-off; worst `wire17740/A` 117.4 ps, then the output port `evt_data[14]` 114.7 ps; missed, pending row | 91 pins over at SS (37 at TT, 33 at FF) at sign-off, worst 156.6 ps (`place18705/A`); 115 on the flow's extraction after the route |
| SRAM tap wires (held clock nets) | at most 110 ps | repeaters in A0 on SRAMs 4, 5 and 10 | the same |
| changed cells | at most 5% of A0's | 3.26% of R15's 147,353 cells (3,702 added, 946 resized or swapped, 0 moved), `make check-eco`; no frozen register, clock gate or SRAM changed. Sign-off's frozen check: 3,702 added, 946 resized, 149 moved | 2.94% of E2's 147,353 cells (3,188 added, 1,145 resized or swapped, 0 moved), `make check-eco` |
| hold-buffer area | under 8% of cell area | 6.26%, `make check-eco` | 6.28% (13,652 buffers), `make check-eco` |
| detailed route | no DRC marker | 0 markers, every net, in both passes' whole reroutes (46.7 and 46.3 GB) | 0 markers, every net, 5,012 s, 45.9 GB |

Runs are listed in `runs/runs.rst`: R16 in `runs/r16_mended_rtl.rst`, R15
in `runs/r15_release_build.rst`, B6 in `runs/b6_b0_release_build.rst`, E2 in
`runs/e2_a0_eco_mend.rst`, B5 in `runs/b5_b0_on_e2.rst`, E1 and B4 in
`runs/e1_a0_eco_new_cells.rst` and `runs/b4_b0_on_e1.rst`, R14 in
`runs/r14_clean_build.rst`, D1 in `runs/d1_b0_detours.rst`.
`runs/signoff.csv` holds A0's figures as R16's `--record` run wrote them
(commit cb0fdc5), and B6's rows for `rxm_b0` as its `--record` run wrote them
(commit 1ec2fd0, RTL before the mends). R16's flow and constraints are this
commit's but for the ECO's port step (commit 9fd5502), which R16 did not run.

## What is closed and what is open

RTL freeze was declared at commit 60ab29d. Later RTL changes each have a
reason and a record: F1 (`runs/f1_unlink_writeback.rst`, an unlink race and
starved write-backs), F2 (`runs/f2_list_compare.rst`, the unexpected list
compare on registers of its own), F3 (`runs/f3_receive_mends.rst`, the
mends listed above, with the directed runs `unexpected_space`, `contention`
and `register_race` that fail on the RTL before them), F4
(`runs/f4_unexpected_links.rst`, the list and buffer without pages, whose
new cases of `unexpected_space` fail on the RTL before it) and F5
(`runs/f5_list_spare.rst`, the list's spare entry and the held entry's link,
with two cases of `unexpected_space` from 254 listed messages that fail on
the RTL before it).

Closed:
- Specification of every port, command, event and register
  (`doc/interface.rst`), the plan with the measured size, the clock tree's
  figures and the setup slack kept for B0 (`doc/specification.rst`), and the
  integration notes (`doc/integration.rst`).
- Design review table (`doc/design_review.rst`), Murphi models
  (`doc/protocol_models.rst`), reference model and self-checking bench with
  twelve runs, coverage 99.9% of lines and 99.6% of branches, and both mutant
  bars met (28 of 30, 20 of 20 control) on the RTL of commit 82ad031 with the
  bench of c84753f (`doc/verification.rst`, record F5).
- Full RTL, one module per file, mended and reworked as above. At this
  commit the RTL passes the bench, coverage and mutants (`make ci`). The
  gate-level bench, equivalence with synthesis and the RTL proof last passed
  on R16's final netlist, of the RTL before the rework; they run again with
  A0's next sign-off.
- Die area: the floorplan of the RTL of commit 82ad031 has a die of 69,695
  um2 (core 328.320 x 205.200 um at 51.9% of 19,539.5 um2 of cells and
  15,417.4 um2 of SRAMs), within the goal of 70,100 um2 that the outline rule
  gives for the reworked RTL.
- `make signoff` from a clean checkout with an empty build folder runs to a
  sign-off verdict in one command (R15: 4 h 52 min to the GDS, then about an
  hour of sign-off and 8 minutes of own checks; R16 ran the same stages in
  three invocations: `make groute`, `make gds`, `make signoff`).
- Clock nets at 90 ps: on R16's final database every pin of the clock network
  is within 90 ps at SS, TT and FF (worst 79.1 ps at SS), after the tree
  stage's slew pass and the ECO's clock step (5 driver steps and 4 relays).
  On R16's global route the same check had read 9 pins over 90 ps at SS
  (worst 143.9 ps).
- A0 closure for the RTL before the mends (superseded by the mends): SIGNOFF PASS with `--release` on R15 (29 checks, the same figures as E2's `--record` run): setup at SS (+16.3 ps), hold at FF (+6.1 ps), port skew (44.8 ps of 53.33), data and clock-pin slew, port buffers, router rules, routing on M2 to M7, DRC, LVS, IR drop, power, crossings, parasitics, the sign-off constraints, macros, grid, and the SRAM clock advance of the own checks. E1's two misses are closed: E2's route has no router-rule marker, and the mending session put the latest port registers 8.5 ps inside the port skew limit.
- A0's hand-off views of R15's final database (RTL before the mends), by `make views` (each corner
  in a session of its own, from constraints without driving cells): abstract
  LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC; `make check-views`
  read them back, 13 of 13. `make view-figures` prints the figures of the
  integration notes from them (and fails on spoilt views, `make
  view-figures-bad`); `doc/integration.rst` gives R15's.
- B0's constraints, sign-off configuration, ECO script and share check; the
  share check also holds every register, clock gate and SRAM, and fails on
  three spoilt databases (`make check-eco-bad`).
- The own clock check reads the slew of every pin of the clock network (tree
  buffers, gates, sinks, SRAM clock pins and their tap wires) at SS, TT and
  FF, and fails on a copy with one weak tree buffer (`make check-clocks-bad`).
- Test layout: the project's own test inputs in `tests/cases/`
  (`tests/README.rst`); no file is taken from elsewhere, so there is no
  `tests/fixtures/`.

Open (each layout miss that stands after its attempts is listed in
`signoff/pending`, with its best figure; R16's data pin and SRAM advance
below have a mend that is still to run and are not listed there):
- A0 of the RTL of commit 82ad031: run R19 (`make gds THREADS=8` from an
  empty build folder at commit e8f23f9, record
  `runs/r19_list_spare_repeat.rst`) has reached global routing, with the
  same figures as run R18 of the same RTL and flow at every stage: no
  overflow, setup -9.2 ps at SS and hold +13.8 ps at FF after repair; at the
  tree stage a mean insertion of 463.0 ps at SS, a spread of 46.6 ps at SS,
  and every SRAM at least 76.2 ps ahead at FF. On the global route the own
  clock check reads a mean insertion of 479.9 ps and a spread of 94.7 ps at
  SS, with 7 clock pins over 90 ps (worst 139.2 ps); the insertion limit is
  judged after routing (R16 read 452.7 ps on its global route and 406.2 ps
  on its final database), and the ECO's clock step acts on every clock net
  over 81 ps. Its detailed route ended its first iteration with 63,879
  violations, as R18's did, after 57 minutes at a peak of 47.8 GB with about
  6 GB in the machine's swap file, and was stopped in its second iteration.
  The detailed route, the ECO (with the port step of
  commit 9fd5502 and the SRAM guard of commit 315593e), the final database
  and A0's sign-off are still to run: about six hours with the machine to
  themselves, by R16's stage times scaled by the 1.3 to 1.5 by which this
  machine ran R19's stages slower than R18's.
- SRAM clock advance: `u_match.u_tag0` is clocked 35.9 ps ahead of the
  register leaves at FF on R16, against at least 60 ps (every SRAM had at
  least 62.4 ps at global route). Its tap path took one of the ECO's clock
  relays, on a tap wire that read 112.2 ps. On the detailed route's database,
  before the ECO, the same check read 48.8 ps for `u_tag0` and 51.5 ps for
  `u_tag1`: the route took at least 13.6 ps and the relay 13.2 ps more. A
  trial that sized up the SRAMs' own clock buffers in the ECO moved the
  advances by a few picoseconds either way and was not kept (record R16).
  Sign-off's hold passed with
  A0's 5 ps uncertainty; B0's 10 ps rests on this advance. The tree stage now
  clocks each SRAM through BUFx12 stages at most 50 um apart, aimed at 74.3 ps
  at FF; run C3 took it to global route on R16's placement, with every SRAM at
  least 78.2 ps ahead at FF and its clock wires at most 57.6 ps at SS, and
  the tree stage of R18 and R19 put every SRAM 76.2 to 90.2 ps ahead at FF. No layout
  with these chains has been routed in detail yet.
- B0 of the reworked RTL has not been made; it follows A0's next final
  database (two passes, each with a whole reroute, then its sign-off). The
  hand-off views and the integration notes are R15's until A0 of the reworked
  RTL is signed off; `make views` on R16's database ran and is not yet
  carried into `doc/integration.rst`.
- Clock spread after routing: 82.8 ps at SS and 62.9 ps at FF on R16, 99.8 and 74.6 ps on R15, 99.1 and 74.3 ps on E1, 97.7 and 73.1 ps on R14 (R8: 155.5 and 129.4), against 60 and 50 ps. Attempts: R8's stock tree, R9's
  wider wires on the nets across the SRAM columns (not routable at that
  width), and R10's loads moved off the columns. What limits it now is long
  branches through the channels and along the columns' ends, which the tree
  stage's straight-wire estimate does not see.
- B0 (run B6): 3 data pins over 110 ps at SS at sign-off (none at TT or FF), worst `wire17740/A` 117.4 ps and the output port `evt_data[14]` 114.7 ps, under a pending row for `rxm_b0`. B6 ran B0's ECO in two passes with the detour session on R15's database: the first pass's route left 52 misses (B5, one pass without the session: 115), its mending 29, and the second pass's route 3, which its mending session's flavour swaps did not reach. Each pass needs a whole reroute (about 100 minutes at 46 GB), since routing the touched nets alone with the other wires loaded does not fit the machine's memory (trial B3).
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- No release and no tag `v1.0`: A0 of the mended RTL is not signed off (R16),
  B0 of it is not made, and B0 was not signed off on the RTL before the mends
  either (3 slew pins on B6).
- Weaknesses found and not yet answered: the detailed placement stage takes a
  port whose net already ends in one buffer as buffered wherever that buffer
  stands, and the port check counts it as the port's own (R16: `cmd_data[2]`
  97 um, `cmd_data[0]` 82 um), so a held port net can carry a long wire that
  only the ECO's port step now answers, and only once its slew is over the
  limit less the margin; the ECO puts no relay on an SRAM's clock path and
  fails where an SRAM is left under 60 ps of advance, but nothing in it
  restores an advance that the route took; setup repair at the
  global route stage stops short of its 40 ps aim (R9: +3.7 ps; R10 and R14:
  +25.3 ps before hold repair); the flow picks the port budgets' reference
  register for both corners at once where sign-off picks one a corner, which
  put the flow's hold on port paths 6.3 ps above sign-off's on R10; the tree
  stage's own figures count straight wires, so its spread (57.8 ps on R10)
  says little about the routed one; two mutants survive, one holding the
  overflow bank 1 enable on (reads that nothing samples) and one forcing bit 2
  of the spare entry where the list walker resumes after the list was full,
  which only a search whose post is held at that moment would show and no
  case reaches; the copy of a write into the link that the list walker holds
  is reached by no run, since by the order of the refill and the tail's
  relink no relink meets a search that reads or holds (record F5); the unexpected list takes an aborted message back whole only
  because every outcome comes before the next allocation and each
  reservation of beats is done before the next one, which the list's
  assertions check in RTL simulation only (the gate-level bench cannot see
  them) and which rests on the tracker deciding a message at its frame's end;
  each take-back sends a running append search back to the list's head, so a
  stream of aborted frames can hold an append for as long as it lasts; the
  bench model lets a message's space come back up to 8 cycles after its
  notice, a margin that the specification does not state, and a drain that
  takes only part of a message walks its unread beats after the completion,
  so with heavy truncation near a full buffer the model could call a
  legitimate resource abort an error (the random traffic at a full list sizes
  every claim to avoid truncation); the random runs keep the list under 150
  entries and 300 beats, and only the cases of `unexpected_space` reach a
  full list or buffer, its random traffic at a full list with one seed in
  the bench (seeds 1 to 30 of `+test=full_list` passed once); the bench runs random seeds 1 and 2, and sweeps of
  seeds 1 to 2,000 on the reworked RTL passed (an earlier sweep of 1 to 300
  found one fault of the block and five of the bench, record F3);
  the clock check cannot run in shift mode, where the held scan enable stops
  the clock at the gates in the timer, and shift uses the same tree; `repair_timing` on
  a routed database took the wires off 610 nets without a message (R11), so
  the ECO uses it only where it routes again; the ECO's timing after its
  flavour swaps is stale until it reads the parasitics again (-2,334.1 ps
  after B4's 795 slew swaps, +14.8 ps once read again), and its setup and
  hold swaps are decided in that window; right after `repair_design` the
  timing read the loads of four unchanged nets at exactly 110.0 ps where the
  extraction gives 117.6 to 139.0 ps, so the repair's own count of what it
  left (36 in B5) misses such pins, and why is not known (record D1); B0's detour session picks nets by their slew alone and does not look at
  their setup slack, so in B6's first pass two of its repeaters sat on the
  worst setup paths after the route (-15.9 ps, taken back by the mending
  session's flavour swaps to +4.3 ps; record B6); on B6 the worst slew at TT and FF is a clock
  buffer input (`clkbuf_leaf_327_clk_core/A`, 104.6 ps at FF), which sign-off
  judged against 110 ps, and the own clock check of that time did not read
  tree buffer inputs; a whole reroute moves slew on nets
  that the repair did not touch (B4: 46 misses on the repair's estimate, 82
  after the route; B5: 36 and 115); the mending session reads late arrivals
  and its own set of port registers (1,062 flops that a data port reaches
  through logic, where sign-off counts 1,076), so its port skew reads about
  7% above sign-off's and its target is scaled so (record E2); E1's router
  rule marker, beside a clock wire that the ECO kept, was not reported by the
  router, and why is not known (B4 and E2 kept clock wires the same way and
  had none).

## Tools

Required: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur` and gcc.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run signoff/rxm.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement and scan stitching (in `build/ci`,
with the timing-driven passes of global placement left out; a clean clone
of commit 8440261 took 28 minutes beside a layout run, with synthesis at 14.2
GB), then `signoff run --early` on the stitched database, the
floorplan and scan check, the check that `signoff/rxm_power.toml` matches the
floorplan (and fails on a moved point), and the four-state reset check. It ends with a line
`ci: N passed, N failed`.

| command | result |
|---|---|
| `make synth floorplan scan global stitch place` | each stage's checkpoint under `build/rxm/` |
| `make cts groute route eco final` | clock tree, global routing with repair (hold with the HB delay cells), detailed routing, ECO on extracted parasitics (threshold flavours first, then new cells, where each clock net over 81 ps gets a larger driver step by step and a relay where the largest is not enough, except on an SRAM's clock path, where a step that leaves an SRAM under 60 ps of advance at FF is undone, no relay is put, and the stage fails if a net stays over 90 ps or an SRAM under 60 ps, and every signal net routed again but the clock nets it left alone, then a mending session of threshold flavours on the routed database, which in A0 also sets the flavour of the clock buffers in front of late or early port registers; `ECO_ADD_CELLS=0` keeps to flavours, `ECO_REROUTE=touched` routes only the changed nets), final database, DEF, netlist and GDS |
| `make b0`, `make signoff-b0`, `make views-b0` | B0's ECO on A0's final database in two passes, the second from the first's routed database (each a detour session of its own with repeaters on data nets that the extraction reads at least 1.5 times slower than the resizer's estimate, then the ECO's sessions as in A0; the second acts only on misses and leaves the route out where the first left none), its sign-off run with the share check, its views |
| `make check-eco`, `make check-eco-bad` | B0's changed-cell and hold-buffer shares and its frozen registers, clock gates and SRAMs, each failing on a spoilt copy |
| `make check-mend-bad` | the guard of the ECO's mending session (flavour swaps only, every wire kept), failing on five spoilt copies of A0's final database |
| `make check-sram-advance-bad` | the ECO's SRAM advance guard, failing on a copy of a database with one SRAM clocked from a register leaf (`ADVANCE_DB=...`, the routed database by default) |
| `scripts/b0_reserve.tcl` | report of the endpoints under 5 ps of hold at FF and their setup slack, the reserve that A0 keeps for B0 |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/rxm.toml` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` judges a release against that file, and refuses `--record` in the same run), the own checks, the floorplan check, the feed-point check and the four-state check |
| `make views` | hand-off views under `build/rxm/views/`; `make check-views` reads them back; `make view-figures` (and `view-figures-b0`) prints the pin, strap, insertion and port-arc figures of the integration notes from them into `figures.txt` |
| `make timing` | placed timing in both modes |
| `make own-checks OWN_DB=...` | scan shift through every chain, clock skew, insertion and SRAM advance at SS and FF, slew on every pin of every clock net at SS, TT and FF, SLVT share and hold-buffer area; `make check-clocks-bad` shows the clock check failing on a weak clock buffer |
| `make picture`, `make picture-final` | PNG of the placed or the routed layout |
| `make power-sources` | writes `signoff/rxm_power.toml`, the feed points of the power check, from the floorplan |
| `make model` | both Murphi models |
| `make bench-faults` | directed cases of the unlink race and the write-back overflow |
| `scripts/xcheck.sh` | four-state check that no control output is unknown after reset |

`build/` may be a link to a cache folder. A stage is redone when the content of
its inputs changes. Detailed routing peaks at 46 GB with 8 threads (runs R8,
R10, R11 and R16), so it needs the machine to itself; on R18's 182,502 cells
it reached 47.8 GB and was killed for memory, so the machine needs a swap file
beside its 47 GB for this RTL (R19's first iteration peaked at 47.8 GB with
about 6 GB in a 32 GB swap file; `mkswap` and `swapon` on a file under
`/var/cache`, turned on again after each reboot), and nothing else may run
`make` in the same build folder meanwhile: a second `make` finds the routed
database older than its inputs and routes again (R11). The ECO stage's route
of the touched nets alone, with the other wires loaded, needs more than the
machine's 47 GB (trial B3). By default (`ECO_ADD_CELLS=1 ECO_REROUTE=all`)
the stage therefore takes off every signal wire but those of the clock nets
that it left alone, and routes the block as the route stage does: 45.7 GB and
87 minutes in run E1, 46.0 GB and 90 minutes in B4, so it needs the machine to
itself.

The block is flat, so timing across a hierarchy does not apply to it.
