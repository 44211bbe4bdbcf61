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

![routed layout of run R13: SRAMs by name, cell density shaded](runs/routed_r13_density_small.png)

The block is **not signed off**. Run R13 is the first `make signoff` from a
clean checkout with an empty build folder that ran to its end (commit 5e27072,
4 h 8 min). It ended SIGNOFF FAIL, 24 checks passed: setup at SS misses by
1.8 ps on one endpoint (`host_wready` to `host_wstrb[3]`), the port skew by
8.2 ps (61.6 ps against 53.3 on 9 of 1,076 port registers), and slew stays
open under its pending row (14 pins). Its global route had two changes that
R10's lacked, repeaters on long SRAM tap wires and a last slew pass at 70% of
the limit; together they cost 33 ps of setup after routing. Commit ce8f6e4
takes both out, so the flow up to the routed database is R10's again.

The best A0 database is T13: R10's routed database taken through this flow's
ECO stage (72 threshold-flavour swaps, no cell added or moved) and final
stage, by hand. Its whole sign-off run ended SIGNOFF OPEN, 27 passed, with
setup +16.4 ps and hold +5.9 ps met and only slew open (4 pins, worst 268.5 ps
on the SRAM clock tap wire of `u_match.u_tag1`). A `make signoff` from an
empty folder at commit ce8f6e4 or later, which should rebuild T13, has not
been run; that commit's global route stage, tried on R13's clock tree (G14),
gave R10's figures exactly (+21.7 / -1.3 ps, 147,308 cells). The ECO's detailed route cannot run on this machine (the router
takes the whole block, over 46 GB, for any ECO), so the ECO repairs by
threshold flavour alone. B0 was tried on T13 the same way (trial B2): setup
and hold met under B0's constraints, 1,776 pins over B0's 110 ps, which need
new cells. The rows that stay open are in `signoff/pending` and below.

## Targets and results

A0 figures come from R13 (`make signoff`, commit 5e27072) and from T13 (R10's
routed database, ECO and final stage of commit 08843ba by hand), each with
its own column. Own checks that were not run on T13 name R12, whose database
has T13's cells and differs only in the order of its wires. Sign-off figures
are SS for setup and FF for hold, with 5% OCV, after extraction with the kit's
rules.

| target | specification | R13 | T13 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL: slack, clocks; electrical open | OPEN: electrical (pending row) |
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | -1.8 ps, 1 endpoint (`host_wready` to `host_wstrb[3]`); shift +5472 ps | +16.4 ps (the same path); shift +5458 ps |
| hold at FF, sign-off | 5 ps uncertainty | +2.6 ps (`cmd_data[64]` to `u_command.buffer[1][64]`) | +5.9 ps (`u_unexpected.buf_data[1][255]` to `u_payload.dr_data[255]`) |
| ECO stage, flow extraction | | routed -37.6 / -0.8 ps, 14 slew; after 578 swaps -20.7 / +3.4 ps, 14 slew | routed -4.5 / +3.0 ps, 22 slew; after 72 swaps +4.9 / +5.9 ps, 4 slew |
| global route, repaired (flow SDC) | | -11.5 / -0.6 ps, no overflow, 148,103 cells | +21.7 / -1.3 ps, no overflow, 147,308 cells (R10) |
| placed setup and hold | | +19.0 / +13.7 ps | the same (R10) |
| detailed route | no DRC marker, every net routed | 0 markers, every net, 5,186 s, 45.4 GB | 0 markers, every net, 5,420 s (R10) |
| clock spread (`clk_core` registers) | at most 60 ps at SS, 50 ps at FF | 92.2 / 70.6 ps; 59.1 ps at SS at the tree stage | 97.7 / 73.1 ps (R12) |
| insertion delay (`clk_core`) | mean at most 450 ps at SS | 406.4 ps (379.2 to 471.4) | 402.2 ps (R12) |
| SRAM clock advance at FF | at least 60 ps | 68.2 ps and more, all 12 SRAMs | `u_match.u_tag1` 22.0 ps, others 69.4 to 117.2 ps (R12) |
| port registers against the mean arrival | at most 5% of the period (53.3 ps) | 61.6 ps at SS, 9 of 1,076 over; fails | passes |
| clock-pin slew | 90 ps at every corner; sign-off's 60 ps at TT | 64.5 ps worst at SS, 0 of 22,804 over 90; sign-off's clock slew passes | 59.6 ps at SS (R10); passes |
| data slew | at most 150 ps | 14 pins over at SS, worst 187.8 ps (`ap_list_key[21]/SE`) | 4 pins over at SS, worst 268.5 ps (`sram_clock_buffer_5/A`) |
| port buffers | a buffer at each port | 1,017 ports, each with one; passes | passes |
| RTL proof, equivalence with synthesis | proved | both pass (34 of 70,902 points on 20,000 random cycles) | both pass |
| IR drop | at most 3% per rail | VDD 1.40% (9.77 mV), VSS 1.02% (7.12 mV), static, estimate | passes (R12: 1.42%, 1.04%) |
| power | | 116.2 mW at TT on the workload, estimate | 116.1 mW (R12) |
| DRC, LVS, router rules | no violation | pass | pass |
| signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| scan shift | every chain | 8 of 8 chains on the final netlist | 8 of 8 (R12) |
| cells | about 116,000 after synthesis | 116,324 after synthesis, 148,103 final | 147,308 final |
| SLVT share | at most 32% | 3.96% | 4.03%, 6 RVT cells (R12) |
| hold-buffer area | under 8% of cell area | 6.33% (13,565 buffers) | 6.38% (13,631 buffers) |
| die area (goal) | at most 62,100 um2 | 61,308 um2 (311.904 x 196.56 um) | the same |
| bench runs | all pass | 9 of 9 runs (13 of 13 items) | the same |
| headers / W beats per 1000 cycles | at least 500 / 1000 | 500 / 1000 | the same |
| first write latency | at most 12 cycles | 9 | the same |
| line and branch coverage | 90% | 100%, 100% | the same |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | the same |
| gate-level bench | passes | 18 of 18 items | 18 of 18 items |
| protocol models | no error | pipeline 1,599,117 states, no error (RTL of 295492c, `make model`) | |
| setup kept for B0 on short-hold endpoints | at least 35 ps at SS where hold at FF is under 5 ps | 7 endpoints (6 of them `cmd_data` and `u_command` port paths), setup 59.1 ps at least; met | no endpoint under 5 ps of hold; met |

B0 (trial B2 on T13, `make b0`'s commands by hand, threshold flavours only;
its sign-off run was stopped by the machine's memory while R13 routed):

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, hold at FF | met, with 10 ps hold uncertainty | setup +16.4 ps, hold +2.6 ps (`cmd_data[15]`); sign-off's slack passes 36 of 36 | B2 |
| data slew | at most 110 ps | 1,776 pins over at SS (414 at TT, 493 at FF), worst 268.5 ps; the scan enable's branches to the clock gates, hold buffers' inputs and the `u_tag1` tap wire; needs new cells | B2 |
| changed cells | at most 5% of A0's | 997 flavour swaps (0.68%), none added, moved or resized; sign-off's frozen check passes 6 of 6 | B2 |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | B2 |
| DRC, router rules, IR drop | | not run (the sign-off run was stopped) | |

Runs are listed in `runs/runs.rst`: R13 in `runs/r13_clean_build.rst`, B2 in
`runs/b2_b0_trial_t13.rst`, T13's ECO and R12 in `runs/r11_flavour_eco.rst`.
`runs/signoff.csv` holds R13's figures, as `--record` wrote them. The flow at
this commit is R13's (5e27072) with the global route of R10 (ce8f6e4) and the
views at SS, TT and FF (2043183); later commits change only comments and
records.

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
- Full RTL, one module per file. On R13's and T13's final netlists sign-off
  passes the bench, coverage, mutants, gate-level bench, equivalence with
  synthesis and the RTL proof.
- `make signoff` from a clean checkout with an empty build folder runs to a
  sign-off verdict in one command (R13, 4 h 8 min).
- Setup at SS (+16.4 ps) and hold at FF (+5.9 ps) at sign-off on T13, after
  the ECO by threshold flavours (72 cells, no routing). R13 meets hold
  (+2.6 ps) and misses setup by 1.8 ps.
- Clock-pin slew: gate clones of at most 24 registers within 20 um; 64.5 ps
  worst at SS on R13, sign-off's clock slew passes on R13 and T13.
- Port registers against the mean clock arrival: within sign-off's 53.3 ps on
  T13 (51.7 ps on R10's tree); R13 misses (61.6 ps).
- A buffer at every port, checked at placement and global route.
- Routing on M2 to M7; DRC, LVS and the router-rule check pass on R13 and
  T13; IR drop, power, crossings, parasitics, the sign-off constraints,
  macros and grid pass on both.
- Hand-off views of R13's final database, made by hand with the commands of
  `make views` (each corner in a session of its own): abstract LEF, Liberty
  and SPEF at SS, TT and FF, netlist and SDC; the views check passed 13 of 13
  items (1,021 pins and 1,462 timing arc sets in each model). They are not
  handed off, since R13 is not signed off.
- B0's constraints, sign-off configuration, ECO script and share check; the
  share check also holds every register, clock gate and SRAM, and fails on
  three spoilt databases (`make check-eco-bad`).
- Test layout: the project's own test inputs in `tests/cases/`
  (`tests/README.rst`); no file is taken from elsewhere, so there is no
  `tests/fixtures/`.

Open (each is listed in `signoff/pending`, with its best figure):
- The ECO stage cannot route. The router takes up the whole block in its
  first iteration for any ECO: with every guide it held 23 GB at 10% and was
  killed at 46 and 49 GB (R10); with the guides of every routed net cleared,
  so that only 118 nets were left to route, it still held 22 GB at 10% and 32
  GB soon after (R11 trials). The stage therefore repairs by threshold flavour
  alone (SLVT to speed, LVT or RVT to slow) unless `ECO_ADD_CELLS=1`, and what
  needs a new cell is left to sign-off.
- Setup at SS and the port skew on R13 (-1.8 ps on one host port path; 61.6
  ps on 9 port registers). R13's global route changes (SRAM tap repeaters, a
  last slew pass at 70%) cost 33 ps of setup after routing against R10;
  commit ce8f6e4 takes both out, and the `make signoff` that should rebuild
  T13 from an empty folder has not been run.
- Data slew: 4 pins over 150 ps at SS on T13, worst 268.5 ps at the SRAM clock
  tap wire of `u_match.u_tag1`, the other three within 1.1% of the limit;
  14 on R13, worst 187.8 ps on scan enable branches. Out of the flavours'
  reach.
- Clock spread after routing: 92.2 ps at SS and 70.6 ps at FF on R13, 97.7
  and 73.1 ps on R10's tree (R8: 155.5 and 129.4), against 60 and 50 ps.
  Three attempts: R8's stock tree, R9's wider wires on the nets across the
  SRAM columns (not routable at that width), and R10's loads moved off the
  columns. What limits it now is long branches through the channels and
  along the columns' ends, which the tree stage's straight-wire estimate does
  not see.
- SRAM advance: `u_match.u_tag1` is 22.0 ps ahead at FF on R10's tree (T13,
  R12), against 60 ps; its tap wire gives 268.5 ps of slew at SS. R13's
  repeater halfway along the tap wire met both (68.2 ps), but it is taken out
  with the 70% slew pass (above). The global route stage's estimate reads the
  repeated tap as late (368.1 ps at SS), and the tree stage chooses the tap
  without counting a repeater or the detour round the column.
- B0 (trial B2 on T13): setup and hold met under B0's constraints by
  threshold flavours; 1,776 pins over B0's 110 ps, which need new cells and
  so a routed ECO. Its sign-off run was stopped by the machine's memory, so
  DRC, the router rules and IR drop were not run on it. B0 has no database
  built by `make` from a signed-off A0.
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- No release: `--release` needs every check to pass, so there is no tag
  `v1.0`.
- Weaknesses found and not yet answered: setup repair at the global route
  stage stops short of its 40 ps aim (R9: +3.7 ps; R10: +25.3 ps; R11 and
  R13: +5.6 ps); the flow picks the port budgets' reference register for both
  corners at once where sign-off picks one a corner, which put the flow's
  hold on port paths 6.3 ps above sign-off's on R10 (the ECO gives those
  paths 8 ps more margin) and R13's worst setup 18.9 ps below sign-off's; the tree stage's own figures count straight wires, so its
  spread (57.8 ps on R10) says little about the routed one; the route-hold
  stage that routed afresh lost 40 ps of setup and was taken out
  (`runs/r8_list_compare.rst`); the surviving mutant holds the overflow bank 1
  enable on, which adds reads that nothing samples; `repair_timing` on a
  routed database took the wires off 610 nets without a message (R11), so
  the ECO no longer uses it without routing; the ECO's own setup reading
  after many swaps in one session is wrong (-2,339.6 ps after B2's 997 swaps,
  +13.5 ps when the same swaps are applied at once in a new session), and its
  hold swaps' setup guard reads slack in that session.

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
| `make cts groute route eco final` | clock tree, global routing with repair (hold with the HB delay cells), detailed routing, ECO on extracted parasitics by threshold flavour (new cells and routing only with `ECO_ADD_CELLS=1`), final database, DEF, netlist and GDS |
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
needs more than the machine's 47 GB, so the stage adds no cell by default
(see above).

The block is flat, so timing across a hierarchy does not apply to it.
