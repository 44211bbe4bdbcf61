# Rajkot-RXM

Rajkot-RXM is the cut-through receive and MPI tag-match block of a 200 Gb/s
fabric NIC. It takes frames from the MAC on a 256-bit stream, matches each
message header against the posted receives in MPI order (a 4-way hashed table
in SRAM and a wildcard list in flops), and writes the payload into the host
buffer over a 256-bit AXI4 write port while the frame is still arriving.
Messages that match nothing wait in an unexpected list and an overflow buffer
until an append claims them. The block is one flat level in ASAP7 at 937.5 MHz
with 12 SRAMs, about 116,000 cells and 22,800 flops after synthesis. Revision
A0 is implemented first; revision B0 is a hold and transition ECO on the routed
A0 database.

![routed layout of run E1: SRAMs by name, cell density shaded](runs/routed_e1_density_small.png)

Revision A0 is **not signed off** on run E1. E1 is the ECO stage with new
cells and a whole reroute (`make eco`, then the final stage, at commit
886958e) on the routed database of run R14, which `make signoff` had built
from a clean checkout of commit cc4cc22 with an empty build folder. The
ECO put a repeater on the SRAM clock tap wire of `u_match.u_tag1` and 42
buffers on long nets, kept R14's 72 threshold-flavour swaps, and routed every
signal net again but the untouched clock nets (0 DRC markers, 45.7 GB, 87
minutes). Its sign-off run (`make signoff SIGNOFF_ARGS=--record`) ended **SIGNOFF
FAIL** on two items. The router-rule (routing) check found one M3
corner-spacing marker between a rerouted net (`net5154`) and a clock wire
that the ECO kept (`u_payload.u_delay.s1_clk_1472`, at 107.775, 81.781 um),
which the router's own check had not reported. The clocks check failed on the port skew of `clk_core` at SS, 53.345 ps against at most 53.33 ps
(`u_command.buffer[0][45]` at 456.4 ps against a mean of 403.1 ps), 1 of
1,076 port registers. 26 checks passed, among them slack (setup +16.1 ps,
hold +6.0 ps), electrical (no slew pin over 150 ps), DRC, LVS, IR drop, power
(116.1 mW at TT, estimate) and the RTL proof. The
project's own checks now meet the SRAM clock advance (`u_match.u_tag1` 73.5 ps
ahead at FF, every SRAM at least 69.7 ps) and still miss the register spread
(99.1 ps at SS, 74.3 ps at FF), under its pending row.

Revision B0 is **not signed off**. Run B4, `make b0` on E1's final database
(commit 1c907c9), meets setup at sign-off (+14.5 ps) and its share limits
(1.92% of cells changed, hold buffers 6.32% of cell area), but leaves 80 pins
over B0's 110 ps at SS and one hold endpoint at -0.2 ps after its whole
reroute (sign-off with `--only slack,electrical,clocks`: FAIL). Its whole
sign-off run was stopped when the machine ran out of memory beside A0's.
There is no release: `--release` needs both revisions signed off on
databases that `make signoff` builds from an empty build folder, and E1 was
built in a copy of R14's folder.

## Targets and results

A0 figures come from E1 (sign-off run and own checks of `make signoff` on
E1's final database), with R14 beside it (`make signoff` from an empty
build folder, commit cc4cc22). Sign-off figures are SS for setup and FF for
hold, with 5% OCV, after extraction with the kit's rules.

| target | specification | E1 | R14 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL: routing (1 M3 corner-spacing marker at a kept clock wire), clocks (port skew 0.015 ps over); 26 passed | OPEN: electrical (slew, pending row); 26 passed |
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | +16.1 ps (`busy_loc[1]` to `u_match.m2_way_before_wild[1]`); shift +5461 ps | +16.4 ps (`host_wready` to `host_wstrb[3]`); shift +5458 ps |
| hold at FF, sign-off | 5 ps uncertainty | +6.0 ps in both modes (`u_unexpected.buf_data[1][198]` to `u_payload.dr_data[198]`) | +5.9 ps (`u_unexpected.buf_data[1][255]` to `u_payload.dr_data[255]`) |
| ECO stage, flow extraction | | routed -4.5 / +3.0 ps, 22 slew; repaired and routed again +14.8 / +6.0 ps, 0 slew | routed -4.5 / +3.0 ps, 22 slew; after 72 swaps +13.5 / +5.9 ps, 4 slew |
| ECO cells | | 43 added, 3 resized, 1 moved, 72 flavour swaps | 72 flavour swaps |
| detailed route | no DRC marker, every net routed | 0 markers, every net, ECO's whole reroute 4,530 s, 45.7 GB | 0 markers, every net, 4,467 s, 45.3 GB |
| clock spread (`clk_core` registers) | at most 60 ps at SS, 50 ps at FF | 99.1 / 74.3 ps | 97.7 / 73.1 ps |
| insertion delay (`clk_core`) | mean at most 450 ps at SS | 403.1 ps (377.9 to 477.0) | 402.2 ps (376.4 to 474.1) |
| SRAM clock advance at FF | at least 60 ps | every SRAM at least 69.7 ps; `u_match.u_tag1` 73.5 ps (128.0 ps at SS) | `u_match.u_tag1` 22.0 ps, the other eleven 69.4 to 117.2 ps |
| port registers against the mean arrival | at most 5% of the period (53.3 ps) | 53.345 ps at SS (`u_command.buffer[0][45]`), 1 of 1,076 over; fails by 0.015 ps | 52.8 ps at SS, 0 of 1,076 over; passes |
| clock-pin slew | 90 ps at every corner; sign-off's 60 ps at TT | 59.3 ps at SS, 35.2 ps at FF, 0 of 22,804 over 90 (own checks) | 59.6 ps at SS, 34.9 ps at FF; passes |
| data slew | at most 150 ps | 0 pins over; worst 144.9 ps at SS (`place28134/A`), 135.6 ps at TT, 136.7 ps at FF | 4 pins over at SS, worst 268.5 ps (`sram_clock_buffer_5/A`) |
| IR drop | at most 3% per rail | VDD 1.42% (9.95 mV), VSS 1.04% (7.25 mV) | VDD 1.42%, VSS 1.04%, static, estimate |
| power | | 116.1 mW at TT on the workload, estimate | 116.1 mW at TT on the workload, estimate |
| DRC, LVS, router rules | no violation | DRC and LVS pass; router rules: 1 M3 corner-spacing marker (`net5154` beside the kept clock wire `u_payload.u_delay.s1_clk_1472`); fails | pass |
| signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| scan shift | every chain | 8 of 8 chains on the final netlist | 8 of 8 chains |
| cells | about 116,000 after synthesis | 116,324 after synthesis, 147,351 final | 116,324, 147,308 |
| SLVT share | at most 32% | 4.04% | 4.03% |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | 6.38% (13,631 buffers) |
| die area (goal) | at most 62,100 um2 | 61,308 um2 (311.904 x 196.56 um) | the same |
| RTL proof, equivalence with synthesis | proved | both pass | both pass |
| bench runs | all pass | 9 of 9 runs (13 of 13 items) | the same |
| headers / W beats per 1000 cycles | at least 500 / 1000 | 500 / 1000 | the same |
| first write latency | at most 12 cycles | 9 | the same |
| line and branch coverage | 90% | 100%, 100% | the same |
| mutants (all, control) | 26 of 30, 14 of 20 | passes (2 of 2 items) | 29 of 30, 20 of 20 |
| gate-level bench | passes | 18 of 18 items | 18 of 18 |
| protocol models | no error | pipeline 1,599,117 states, no error (RTL of 295492c, `make model`) | |

B0 (10 ps hold uncertainty, 110 ps data transition), by `make b0` on E1 (B4),
beside trial B2 (threshold flavours only, by hand on T13, R14's database):

| target | specification | B4 (new cells, whole reroute) | B2 (threshold flavours) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | not reached: the whole run was stopped by the machine running out of memory, beside E1's; `--only slack,electrical,clocks` gave FAIL on slack (hold) and electrical (slew) | not reached (stopped) |
| setup at SS | met | +14.5 ps (`u_payload.aw_entry[4]` to `u_payload.slot_owed[8][3]`), sign-off; shift met | +16.4 ps |
| hold at FF | met, 10 ps uncertainty | -0.2 ps on 1 of 49,667 endpoints (`u_match.m2_length[10]` to `res_length[10]`, 775.5 ps of setup slack on the flow's extraction); missed | +2.6 ps (`cmd_data[15]`) |
| data slew | at most 110 ps | 80 pins over at SS (10 at TT, 17 at FF), worst 133.6 ps (`_137579_/A`), then `sram_clock_buffer_4/A` 127.5 ps on a held clock net; missed | 1,776 pins over at SS, worst 268.5 ps |
| changed cells | at most 5% of A0's | 1,915 added and 912 resized or swapped, 0 moved by the share check: 2,827 cells, 1.92% of E1's 147,351; no frozen register, clock gate or SRAM changed | 997 flavour swaps (0.68%) |
| hold-buffer area | under 8% of cell area | 6.32% (13,644 buffers) | 6.38% |
| DRC, LVS, router rules, IR drop | | the router's 0 DRC markers, every net routed; sign-off's DRC, LVS, router rules and IR drop not run on B4 | not run |

Runs are listed in `runs/runs.rst`: E1 in `runs/e1_a0_eco_new_cells.rst`, B4
in `runs/b4_b0_on_e1.rst`, R14 in `runs/r14_clean_build.rst`, B2 and B3 in
`runs/b2_b0_trial_t13.rst` and `runs/b3_b0_added_cells.rst`.
`runs/signoff.csv` holds E1's figures, as `--record` wrote them; B4's
recording run was stopped.
The figures of E1 and B4 come from commits 886958e and 1c907c9; later commits
change the records, the README, the pending list, the ECO options' defaults
(to what E1 and B4 ran) and the picture rule of the Makefile.

## What is closed and what is open

RTL freeze was declared at commit 60ab29d. Later RTL changes each have a
reason and a record: F1 (`runs/f1_unlink_writeback.rst`, an unlink race and
starved write-backs) and F2 (`runs/f2_list_compare.rst`, the unexpected list
compare on registers of its own). After each, the bench, coverage, mutants
and `make bench-faults` passed again.

Closed:
- Specification of every port, command, event and register
  (`doc/interface.rst`), the plan with the measured size, the clock tree's
  figures and the setup slack kept for B0 (`doc/specification.rst`), and the
  integration notes (`doc/integration.rst`).
- Design review table (`doc/design_review.rst`), Murphi models
  (`doc/protocol_models.rst`), reference model and self-checking bench with
  nine runs, coverage 100% and both mutant bars met (`doc/verification.rst`).
- Full RTL, one module per file. On E1's final netlist sign-off passes the
  bench, coverage, mutants, gate-level bench, equivalence with synthesis and
  the RTL proof.
- `make signoff` from a clean checkout with an empty build folder runs to a
  sign-off verdict in one command (R14, 3 h 32 min, with the ECO of that
  commit, which swapped threshold flavours only; the ECO with new cells and a
  whole reroute, now the default, adds about 95 minutes, run E1).
- A0 closure at sign-off on E1, but for the router rules and the port skew
  (below): setup at SS (+16.1 ps), hold at FF (+6.0 ps), data and clock-pin slew, port buffers, routing on M2 to M7, DRC, LVS, IR drop, power, crossings, parasitics, the sign-off constraints, macros, grid, and the SRAM clock advance of the own checks. Not the port skew (below).
- Hand-off views of E1's final database by `make views` (each corner in a
  session of its own, from constraints without driving cells): abstract LEF,
  Liberty and SPEF at SS, TT and FF, netlist and SDC; `make check-views` read
  them back, 13 of 13. The same for B4's final database by `make views-b0`, read back by `make check-views-b0`, 13 of 13. Neither set is handed off, since neither revision is signed off.
- B0's constraints, sign-off configuration, ECO script and share check; the
  share check also holds every register, clock gate and SRAM, and fails on
  three spoilt databases (`make check-eco-bad`).
- Test layout: the project's own test inputs in `tests/cases/`
  (`tests/README.rst`); no file is taken from elsewhere, so there is no
  `tests/fixtures/`.

Open (each is listed in `signoff/pending`, with its best figure):
- Clock spread after routing: 99.1 ps at SS and 74.3 ps at FF on E1, 97.7 and 73.1 ps on R14 (R8: 155.5 and 129.4), against 60 and 50 ps. Attempts: R8's stock tree, R9's
  wider wires on the nets across the SRAM columns (not routable at that
  width), and R10's loads moved off the columns. What limits it now is long
  branches through the channels and along the columns' ends, which the tree
  stage's straight-wire estimate does not see.
- A0 router rules (no pending row): E1's sign-off routing check found one M3
  corner-spacing marker between `net5154`, rerouted, and the clock wire of
  `u_payload.u_delay.s1_clk_1472`, which the ECO kept; the router reported 0
  markers. The next attempt is to take that clock net's wire off as well and
  route it with the rest, or to reroute the one net in a scripted step.
- A0 port skew (no pending row, so A0's verdict is FAIL): on E1 one port register, `u_command.buffer[0][45]`, is clocked 53.345 ps after the mean register arrival at SS, against at most 53.33 ps (5% of the period). R14 passed at 52.8 ps, with the 0.5 ps margin listed as a weakness. E1 kept every untouched clock wire, so the 0.5 ps came from the extraction of the clock nets beside the rerouted signal wires. The next attempt is a faster threshold flavour on the clock buffer that drives that register, which keeps every wire and needs only the final stage again.
- B0 (run B4): setup met at sign-off (+14.5 ps), but 80 pins over 110 ps at SS (worst 133.6 ps) and one hold endpoint at -0.2 ps remain after the whole reroute, each under a pending row for `rxm_b0`; the share check passes (1.92% changed, hold buffers 6.32%, no frozen cell changed). B0's whole sign-off run was stopped by the machine running out of memory beside A0's, so only slack, electrical and clocks were run on B4 (`--only`), and a second ECO round on B4 is the next attempt.
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- No release and no tag `v1.0`: B0 is not signed off, and neither revision's
  database has been built by `make signoff` from an empty build folder with
  the ECO that E1 and B4 ran.
- Weaknesses found and not yet answered: setup repair at the
  global route stage stops short of its 40 ps aim (R9: +3.7 ps; R10 and R14:
  +25.3 ps before hold repair); the flow picks the port budgets' reference
  register for both corners at once where sign-off picks one a corner, which
  put the flow's hold on port paths 6.3 ps above sign-off's on R10; the tree
  stage's own figures count straight wires, so its spread (57.8 ps on R10)
  says little about the routed one; the surviving mutant holds the overflow
  bank 1 enable on, which adds reads that nothing samples; `repair_timing` on
  a routed database took the wires off 610 nets without a message (R11), so
  the ECO uses it only where it routes again; the ECO's timing after its
  flavour swaps is stale until it reads the parasitics again (-2,334.1 ps
  after B4's 795 slew swaps, +14.8 ps once read again), and its setup and
  hold swaps are decided in that window; a whole reroute moves slew on nets
  that the repair did not touch (B4: 46 misses on the repair's estimate, 82
  after the route); E1's ECO stage was not run again after commit 1c907c9,
  which mends a line that E1 never reached, and its stamp was renewed by hand
  (record E1).

## Tools

Required: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur` and gcc.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run signoff/rxm.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement and scan stitching (in `build/ci`,
with the timing-driven passes of global placement left out to keep CI near
20 minutes; a clean clone took 11 minutes), then `signoff run --early` on the stitched database, the
floorplan and scan check, the check that `signoff/rxm_power.toml` matches the
floorplan (and fails on a moved point), and the four-state reset check. It ends with a line
`ci: N passed, N failed`.

| command | result |
|---|---|
| `make synth floorplan scan global stitch place` | each stage's checkpoint under `build/rxm/` |
| `make cts groute route eco final` | clock tree, global routing with repair (hold with the HB delay cells), detailed routing, ECO on extracted parasitics (threshold flavours first, then new cells, and every signal net routed again but the clock nets it left alone; `ECO_ADD_CELLS=0` keeps to flavours, `ECO_REROUTE=touched` routes only the changed nets), final database, DEF, netlist and GDS |
| `make b0`, `make signoff-b0`, `make views-b0` | B0's ECO on A0's final database, its sign-off run with the share check, its views |
| `make check-eco`, `make check-eco-bad` | B0's changed-cell and hold-buffer shares and its frozen registers, clock gates and SRAMs, each failing on a spoilt copy |
| `scripts/b0_reserve.tcl` | report of the endpoints under 5 ps of hold at FF and their setup slack, the reserve that A0 keeps for B0 |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/rxm.toml` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own checks, the floorplan check, the feed-point check and the four-state check |
| `make views` | hand-off views under `build/rxm/views/`; `make check-views` reads them back |
| `make timing` | placed timing in both modes |
| `make own-checks OWN_DB=...` | scan shift through every chain, clock skew, insertion and SRAM advance at SS and FF, SLVT share and hold-buffer area |
| `make picture`, `make picture-final` | PNG of the placed or the routed layout |
| `make power-sources` | writes `signoff/rxm_power.toml`, the feed points of the power check, from the floorplan |
| `make model` | both Murphi models |
| `make bench-faults` | directed cases of the unlink race and the write-back overflow |
| `scripts/xcheck.sh` | four-state check that no control output is unknown after reset |

`build/` may be a link to a cache folder. A stage is redone when the content of
its inputs changes. Detailed routing peaks at 46 GB with 8 threads (runs R8,
R10 and R11), so it needs the machine to itself, and nothing else may run
`make` in the same build folder meanwhile: a second `make` finds the routed
database older than its inputs and routes again (R11). The ECO stage's route
of the touched nets alone, with the other wires loaded, needs more than the
machine's 47 GB (trial B3). By default (`ECO_ADD_CELLS=1 ECO_REROUTE=all`)
the stage therefore takes off every signal wire but those of the clock nets
that it left alone, and routes the block as the route stage does: 45.7 GB and
87 minutes in run E1, 46.0 GB and 90 minutes in B4, so it needs the machine to
itself.

The block is flat, so timing across a hierarchy does not apply to it.
