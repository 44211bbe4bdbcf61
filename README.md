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

![routed layout of run R14: SRAMs by name, cell density shaded](runs/routed_r14_density_small.png)

The block is **not signed off**. Run R14, `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit cc4cc22 with an empty build folder (3 h 32
min), ended **SIGNOFF OPEN**, 26 checks passed: setup at SS (+16.4 ps), hold
at FF (+5.9 ps), the port skew (52.8 ps against 53.3), DRC, LVS, the router
rules, IR drop and the rest pass, and only slew is open, under its pending
row: 4 pins over 150 ps at SS, the worst (268.5 ps) on the SRAM clock tap
wire of `u_match.u_tag1`. The project's own checks miss the register spread
and that SRAM's clock advance, also under pending rows. Each open row has had
three or more attempts, with its best figure and what limits it in
`signoff/pending`. R14 rebuilt the database that T13 had been made by hand
(R10's route, the ECO by threshold flavours), figure for figure.

A0's last slew pins and B0's 110 ps need new cells after routing, and the
router's ECO route does not fit the machine with the existing wires loaded
(trial B3: 41.8 GB at 20% of its first iteration). The ECO stage therefore
repairs by threshold flavour alone unless `ECO_ADD_CELLS=1`, and
`ECO_REROUTE=all` (commit c1936a0) makes its route a whole one, which fits
(B3: every net routed, no DRC marker, 45.8 GB, 97 min). B0 has met setup
and hold by flavours (trial B2); its database with new cells (B3) misses
setup, hold and slew after that reroute. There is no release.

## Targets and results

A0 figures come from R14 (`make signoff`, commit cc4cc22), with R13 (the same
command at commit 5e27072, whose global route had SRAM tap repeaters and a
last slew pass at 70%) beside it. Sign-off figures are SS for setup and FF for
hold, with 5% OCV, after extraction with the kit's rules. Own checks are
those of the same `make signoff`.

| target | specification | R14 | R13 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | OPEN: electrical (pending row); 26 passed | FAIL: slack, clocks; electrical open |
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | +16.4 ps (`host_wready` to `host_wstrb[3]`); shift +5458 ps | -1.8 ps, 1 endpoint (the same path); shift +5472 ps |
| hold at FF, sign-off | 5 ps uncertainty | +5.9 ps (`u_unexpected.buf_data[1][255]` to `u_payload.dr_data[255]`) | +2.6 ps (`cmd_data[64]` to `u_command.buffer[1][64]`) |
| ECO stage, flow extraction | | routed -4.5 / +3.0 ps, 22 slew; after 72 swaps +13.5 / +5.9 ps, 4 slew | routed -37.6 / -0.8 ps, 14 slew; after 578 swaps -20.7 / +3.4 ps, 14 slew |
| global route, repaired (flow SDC) | | +21.7 / -1.3 ps, no overflow, 147,308 cells | -11.5 / -0.6 ps, no overflow, 148,103 cells |
| placed setup and hold | | +19.0 / +13.7 ps | the same |
| detailed route | no DRC marker, every net routed | 0 markers, every net, 4,467 s, 45.3 GB | 0 markers, every net, 5,186 s, 45.4 GB |
| clock spread (`clk_core` registers) | at most 60 ps at SS, 50 ps at FF | 97.7 / 73.1 ps; 59.1 ps at SS at the tree stage | 92.2 / 70.6 ps |
| insertion delay (`clk_core`) | mean at most 450 ps at SS | 402.2 ps (376.4 to 474.1) | 406.4 ps |
| SRAM clock advance at FF | at least 60 ps | `u_match.u_tag1` 22.0 ps, the other eleven 69.4 to 117.2 ps | 68.2 ps and more, all 12 SRAMs |
| port registers against the mean arrival | at most 5% of the period (53.3 ps) | 52.8 ps at SS, 0 of 1,076 over; passes | 61.6 ps at SS, 9 over; fails |
| clock-pin slew | 90 ps at every corner; sign-off's 60 ps at TT | 59.6 ps at SS, 34.9 ps at FF, 0 of 22,804 over 90; sign-off's clock slew passes | 64.5 ps at SS; passes |
| data slew | at most 150 ps | 4 pins over at SS, worst 268.5 ps (`sram_clock_buffer_5/A`), then 151.6 ps; 1 at TT and FF | 14 pins over at SS, worst 187.8 ps |
| port buffers | a buffer at each port | 1,017 ports, each with one; passes | passes |
| RTL proof, equivalence with synthesis | proved | both pass | both pass |
| IR drop | at most 3% per rail | VDD 1.42% (9.95 mV), VSS 1.04% (7.26 mV), static, estimate | 1.40%, 1.02% |
| power | | 116.1 mW at TT on the workload, estimate | 116.2 mW |
| DRC, LVS, router rules | no violation | pass | pass |
| signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| scan shift | every chain | 8 of 8 chains on the final netlist | 8 of 8 |
| cells | about 116,000 after synthesis | 116,324 after synthesis, 147,308 final | 116,324, 148,103 |
| SLVT share | at most 32% | 4.03% | 3.96% |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | 6.33% |
| die area (goal) | at most 62,100 um2 | 61,308 um2 (311.904 x 196.56 um) | the same |
| bench runs | all pass | 9 of 9 runs (13 of 13 items) | the same |
| headers / W beats per 1000 cycles | at least 500 / 1000 | 500 / 1000 | the same |
| first write latency | at most 12 cycles | 9 | the same |
| line and branch coverage | 90% | 100%, 100% | the same |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | the same |
| gate-level bench | passes | 18 of 18 items | 18 of 18 |
| protocol models | no error | pipeline 1,599,117 states, no error (RTL of 295492c, `make model`) | |
| setup kept for B0 on short-hold endpoints | at least 35 ps at SS where hold at FF is under 5 ps | no endpoint under 5 ps of hold (sign-off's hold WNS +5.9 ps); met | 7 endpoints, setup 59.1 ps at least; met |

B0 (trials on T13, R14's database made by hand; `make b0`'s commands by hand):

| target | specification | B2 (threshold flavours) | B3 (new cells) |
|---|---|---|---|
| setup at SS, hold at FF | met, with 10 ps hold uncertainty | setup +16.4 ps, hold +2.6 ps (`cmd_data[15]`); sign-off's slack passes 36 of 36 | after the whole reroute, flow extraction: -23.8 / -2.1 ps; missed |
| data slew | at most 110 ps | 1,776 pins over at SS (414 at TT, 493 at FF), worst 268.5 ps | 288 misses after the reroute (all corners), worst the held clock tap wire (211.5 ps), then new hold buffers on long wires (204.5 ps) |
| changed cells | at most 5% of A0's | 997 flavour swaps (0.68%); sign-off's frozen check passes 6 of 6 | 1,343 added, 107 resized, 93 moved (1.05%) |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | not measured |
| DRC, router rules, IR drop | | not run (the sign-off run was stopped) | the router's 0 DRC markers, every net routed; sign-off not run |

Runs are listed in `runs/runs.rst`: R14 in `runs/r14_clean_build.rst`, R13 in
`runs/r13_clean_build.rst`, B2 in `runs/b2_b0_trial_t13.rst`, B3 in
`runs/b3_b0_added_cells.rst`. `runs/signoff.csv` holds R14's figures, as
`--record` wrote them. Later commits than cc4cc22 add the ECO's
`ECO_REROUTE` option, whose default leaves the stage as R14 ran it, and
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
- Full RTL, one module per file. On R14's final netlist sign-off passes the
  bench, coverage, mutants, gate-level bench, equivalence with synthesis and
  the RTL proof.
- `make signoff` from a clean checkout with an empty build folder runs to a
  sign-off verdict in one command (R14, 3 h 32 min; R13, 4 h 8 min).
- A0 closure at sign-off on R14, except the pending rows: setup at SS
  (+16.4 ps), hold at FF (+5.9 ps), the port skew, clock-pin slew, port
  buffers, routing on M2 to M7, DRC, LVS, the router rules, IR drop, power,
  crossings, parasitics, the sign-off constraints, macros and grid.
- Hand-off views of R14's final database by `make views` (each corner in a
  session of its own): abstract LEF, Liberty and SPEF at SS, TT and FF,
  netlist and SDC; `make check-views` reads them back. They are not handed
  off, since R14 is not signed off.
- B0's constraints, sign-off configuration, ECO script and share check; the
  share check also holds every register, clock gate and SRAM, and fails on
  three spoilt databases (`make check-eco-bad`).
- Test layout: the project's own test inputs in `tests/cases/`
  (`tests/README.rst`); no file is taken from elsewhere, so there is no
  `tests/fixtures/`.

Open (each is listed in `signoff/pending`, with its best figure):
- Data slew: 4 pins over 150 ps at SS on R14, worst 268.5 ps at the SRAM
  clock tap wire of `u_match.u_tag1`, the other three within 1.1% of the
  limit. Attempts: slew margins ahead of routing (R5 to R8), R10's loads off
  the SRAM columns, R13's tap repeaters with a last slew pass at 70% (met the
  tap wire, cost 33 ps of setup, left 14 pins), and the ECO's flavour swaps.
  Limited by the ECO stage, which adds no cell by default because the
  router's ECO route does not fit the machine with the wires loaded; the
  whole reroute of `ECO_REROUTE=all` is the next attempt.
- Clock spread after routing: 97.7 ps at SS and 73.1 ps at FF on R14, 92.2
  and 70.6 ps on R13 (R8: 155.5 and 129.4), against 60 and 50 ps. Three
  attempts: R8's stock tree, R9's wider wires on the nets across the SRAM
  columns (not routable at that width), and R10's loads moved off the
  columns. What limits it now is long branches through the channels and
  along the columns' ends, which the tree stage's straight-wire estimate does
  not see.
- SRAM advance: `u_match.u_tag1` is 22.0 ps ahead at FF on R14, against 60
  ps; R13's repeater halfway along the tap wire met it (68.2 ps) but was
  taken out with the 70% slew pass. The tree stage chooses the tap without
  counting a repeater or the detour round the column.
- B0: setup and hold met under B0's constraints by threshold flavours (B2);
  its slew needs about 1,500 new or resized cells (B3), whose whole reroute
  routed clean but missed setup (-23.8 ps), hold (-2.1 ps) and slew (288) on
  the flow's extraction, since the repair read its new nets with wire-load
  models; the clock tap wire is held in B0 and must be mended in
  A0. B0 has no database built by `make` from a signed-off A0.
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- No release: `--release` needs every check to pass, so there is no tag
  `v1.0`.
- Weaknesses found and not yet answered: the port skew passes by 0.5 ps on
  R14; setup repair at the global route stage stops short of its 40 ps aim
  (R9: +3.7 ps; R10 and R14: +25.3 ps before hold repair; R11 and R13:
  +5.6 ps); the flow picks the port budgets' reference register for both
  corners at once where sign-off picks one a corner, which put the flow's
  hold on port paths 6.3 ps above sign-off's on R10 and R13's worst setup
  18.9 ps below sign-off's; the tree stage's own figures count straight
  wires, so its spread (57.8 ps on R10) says little about the routed one;
  the route-hold stage that routed afresh lost 40 ps of setup and was taken
  out (`runs/r8_list_compare.rst`); the surviving mutant holds the overflow
  bank 1 enable on, which adds reads that nothing samples; `repair_timing` on
  a routed database took the wires off 610 nets without a message (R11), so
  the ECO no longer uses it without routing; the ECO's own setup reading
  after many swaps in one session is wrong (-2,339.6 ps after B2's 997
  swaps, +13.5 ps when the same swaps are applied at once in a new session),
  and its hold swaps' setup guard reads slack in that session; with new
  cells, the ECO's repair reads the new nets with wire-load models (EST-0027,
  B3).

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
| `make cts groute route eco final` | clock tree, global routing with repair (hold with the HB delay cells), detailed routing, ECO on extracted parasitics by threshold flavour (new cells and routing only with `ECO_ADD_CELLS=1`; `ECO_REROUTE=all` routes every signal net again), final database, DEF, netlist and GDS |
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
of the touched nets needs more than the machine's 47 GB, so the stage adds no
cell by default; with `ECO_ADD_CELLS=1 ECO_REROUTE=all` it takes every signal
wire off (B0's clock nets apart) and routes the block as the route stage
does, which needs the machine to itself (see above).

The block is flat, so timing across a hierarchy does not apply to it.
