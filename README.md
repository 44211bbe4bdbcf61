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

![routed layout of run R12: SRAMs by name, cell density shaded](runs/routed_r12_density_small.png)

The block is **not signed off**. The last whole `signoff run` (run R12, flow
at commit 431bdc8 on R10's routed database, RTL of commit 777715d) ended
SIGNOFF FAIL: 22 checks passed; setup (+16.4 ps) and hold (+5.9 ps) are met,
and slack fails only because its two pending rows must now go; electrical is
open on 4 slew pins; routing, DRC and LVS fail on wire ends that the ECO
stage's extraction had reordered (fixed since, and DRC and LVS then passed on
the same repair, `runs/r11_flavour_eco.rst`). R12 is R10's routed database (`runs/r10_column_loads.rst`)
taken through the new ECO stage, which repairs by threshold flavour alone:
72 cells swapped, no cell added or moved. On the flow's extraction it
took setup from -4.5 to +4.9 ps, hold from +3.0 to +5.9 ps (the port paths,
which sign-off reads about 6 ps worse, to 11 ps) and the slew misses from 22
to 4. The ECO's detailed route cannot run on this machine: the router takes
the whole block into memory for any ECO, even with the guides of every routed
net cleared (`runs/r11_flavour_eco.rst`). Run R11, a `make signoff` of the
global route changes below, reached the ECO stage, but its routed database
was lost to a second `make` in the same folder and its rebuilt final database
had 610 nets without wires (the fault is fixed); none of its sign-off figures
is used. The rows that stay open are in `signoff/pending` and below. B0 has
not been built on a routed A0 database that meets setup.

## Targets and results

A0 is run R12 (R10's routed database after the flavour ECO) unless the row says otherwise. Sign-off figures are SS for setup
and FF for hold, with 5% OCV, after extraction with the kit's rules.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | WNS +16.4 ps (func, `host_wready` to `host_wstrb[3]`), shift +5458 ps; met (R10 before the ECO: -1.6 ps on 4 endpoints) | R12 |
| hold at FF, sign-off | 5 ps uncertainty | WNS +5.9 ps in both modes (`u_unexpected.buf_data[1][255]` to `u_payload.dr_data[255]`); met, the port path `cmd_data[15]` among them (R10: -3.3 ps) | R12 |
| global route, repaired (flow SDC) | as above | setup +21.7 ps, hold -1.3 ps (one endpoint), no overflow, 1 pin over the slew limit (R11, with tap repeaters and port delay cells: -20.6 ps, -0.6 ps) | R10 (R12's routed database) |
| clock tree, repaired (estimate) | as above | setup +15.7 ps, hold -19.4 ps | R10 |
| placed setup and hold | as above | +19.0 ps, +13.7 ps | R10 |
| detailed route | no DRC marker, every net routed | 0 markers, every net routed, 0 antenna violations, 5,420 s (R11: 0 markers, 6,235 s, 46.3 GB) | R10 (R12's routed database) |
| clock spread (`clk_core` registers) | at most 60 ps at SS, 50 ps at FF | 97.7 ps at SS, 73.1 ps at FF extracted, as on R10 (R8: 155.5, 129.4); 57.8 and 46.1 ps at the tree stage; 83.2 ps at SS on a global route of the tree | R12 |
| insertion delay (`clk_core`) | mean at most 450 ps at SS | 402.2 ps mean at SS (376.4 to 474.1), extracted | R12 |
| SRAM clock advance at FF | at least 60 ps | 69.4 to 117.2 ps for 11 SRAMs; `u_match.u_tag1` 22.0 ps (R10: 19.0 ps) | R12 |
| port registers against the mean arrival | at most 5% of the period (53.3 ps) | sign-off's port skew passes (clocks 16 of 16); 51.7 ps worst on the same tree | R12, R10 |
| clock-pin slew | 90 ps at every corner; sign-off's 60 ps at TT | 59.6 ps worst at SS, 34.9 ps at FF, 0 of 22,804 pins over 90 ps; sign-off's clock slew passes | R12 |
| data slew | at most 150 ps | 4 pins over at SS (1 at TT and FF), worst 268.5 ps at `sram_clock_buffer_5/A`, next 151.6 ps (R10 before the ECO: 22; R8: 271) | R12 |
| port buffers | a buffer at each port | each port with a buffer; sign-off passes | R10 |
| RTL proof of the final netlist | proved | passes (34 of 70,902 points on 20,000 random cycles) | R12 |
| equivalence with synthesis | proved | passes | R12 |
| IR drop | at most 3% per rail | VDD 1.42% (9.95 mV), VSS 1.04% (7.26 mV), static, estimate (SRAM power assumed) | R12 |
| power | | 116.1 mW at TT on the workload, estimate (SRAM power assumed) | R12 |
| DRC, LVS | no violation | R12 fails: 35 wires or vias of the database missing from the GDS (M2); 6 deck rules with markers that stock blocks do not have (37,109 of V1.M2.EN.2, 4,064 of M3.S.6, 657 of M2.S.6 and 31 more, on 128 of 640 windows); the router-rule check finds 51,809 markers in 12 rules (33,362 of minimum area on M2, 18,392 of corner spacing on M2 to M6); no open. All come from the ECO's reordered wires. The same repair with the extraction in its own session: DRC 3 of 3 and LVS 7 of 7 pass (router rules not run) | R12, R12 trial |
| signal layers | M2 to M7 | M2 to M7 | R10 |
| scan shift | every chain | 8 of 8 chains on the final netlist | R12 |
| cells | about 116,000 after synthesis | 116,324 after synthesis, 147,308 after the global route | R10 |
| SLVT share | at most 32% | 4.03% of cells (5,939); 6 RVT cells | R12 |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | R12 |
| die area (goal) | at most 62,100 um2 | 61,308 um2 (311.904 x 196.56 um) | R10 |
| bench runs | all pass | 9 of 9 runs (13 of 13 items) | R12 sign-off run |
| headers per 1000 cycles | at least 500 | 500 | R12 sign-off run |
| W beats per 1000 cycles | at least 1000 | 1000 | R12 sign-off run |
| first write latency | at most 12 cycles | 9 | R12 sign-off run |
| line and branch coverage | 90% | 100%, 100% | R12 sign-off run |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | R12 sign-off run |
| gate-level bench | passes | 18 of 18 items | R12 sign-off run |
| protocol models | no error | pipeline 1,599,117 states, no error (RTL of 295492c) | `make model` |
| setup kept for B0 on short-hold endpoints | at least 35 ps at SS where hold at FF is under 5 ps | no endpoint under 5 ps of hold at FF | R8 routed, flow extraction |

B0 (not built on a routed A0 database that meets setup and passes DRC):

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, hold at FF | met, with 10 ps hold uncertainty | not built | |
| data slew | at most 110 ps | not built; the flavour ECO on R11's final database (610 nets without wires, so indicative only) took 1,087 pins over 110 ps to 427; on R2's database 5,844 violations before repair, none left by a repair with new cells on its estimate | R11 trial, B1 trial |
| changed cells | at most 5% of A0's | 377 flavour swaps (0.25%) on R11's final database; 3.80% on R2's database, before routing | R11 trial, B1 trial |
| hold-buffer area | under 8% of cell area | 6.38% (13,631 buffers) | R10 |
| IR drop | at most 3% per rail | VDD 1.42% (9.95 mV), VSS 1.04% (7.26 mV), static, estimate (SRAM power assumed) | R10 |

Runs are listed in `runs/runs.rst`. R10 ran in a clean clone with `build`
linked to a new empty cache folder (`make place` at be34d0c, `make signoff`
at 57cb918) to its detailed route; its ECO stage's route ran out of memory.
R11 continued that folder with the global route changes of commit d6ea2f6 and
the flavour ECO, and `make signoff` passed its detailed route (0 markers,
6,235 s, 46.3 GB) but not its ECO stage (`runs/r11_flavour_eco.rst`). R12
took R10's routed database through the ECO stage, the final stage and
`signoff run signoff/rxm.toml --record` by hand, with `make`'s own commands,
in a clean clone of commit 431bdc8; the figures above come from R12 where
they name it. R12's routed database is R10's, so the global route changes of
commits d6ea2f6 and d3fa84c (tap repeaters, last slew pass at 70%, no port
delay cells) are not in it; R11 is their only run. `make signoff` from an empty build folder has still not run to
its end on one commit. Commit 08843ba then moved the ECO's extraction into a
session of its own; that ECO was tried on R10's routed database up to DRC and
LVS only. The flow at this commit is 08843ba's; later commits change only the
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
- Full RTL, one module per file. On R12's final netlist sign-off passes the
  bench, coverage, mutants, gate-level bench, equivalence with synthesis and
  the RTL proof.
- Setup at SS (+16.4 ps) and hold at FF (+5.9 ps) at sign-off on R12, after
  the ECO by threshold flavours (72 cells, no routing).
- Clock-pin slew: gate clones of at most 24 registers within 20 um, 59.6 ps
  worst at SS on R10.
- Port registers against the mean clock arrival: 51.7 ps on R10, within
  sign-off's 53.3 ps.
- A buffer at every port, checked at placement and global route.
- Routing on M2 to M7 with no DRC marker in the router (R10, R11); IR drop,
  power, crossings, parasitics, the sign-off constraints, macros and grid pass
  on R12.
- Hand-off views of R12's final database, made by hand with the commands of
  `make views` (each corner in a session of its own): abstract LEF, Liberty
  and SPEF at SS and FF, netlist and SDC; the views check passed 10 of 10
  items (1,021 pins and 1,462 timing arc sets in each model). R12's GDS fails
  DRC and LVS (below), which the views do not carry.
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
- Routing, DRC and LVS on R12: the GDS lacks 35 M2 shapes of the database,
  the deck finds 37,109 V1 enclosure and 4,721 corner-spacing markers that
  stock blocks do not have, and the router-rule check 51,809 markers (R10,
  without the ECO stage, passed all three). The ECO stage
  extracted in the session that wrote its database, and the extractor puts
  every wire in order; KLayout then joined 37 short-edged M2 paths. The stage
  now extracts in a session of its own (commit 08843ba); on R10's routed
  database that repair then passed DRC and LVS (the router-rule check and the
  rest of sign-off were not run on it).
- Data slew: 4 pins over 150 ps at SS on R12, worst 268.5 ps at the SRAM
  clock tap wire of `u_match.u_tag1`; the other three within 1.1% of the
  limit, out of the flavours' reach.
- Clock spread after routing: 97.7 ps at SS and 73.1 ps at FF on R10's tree
  (R8: 155.5 and 129.4), against 60 and 50 ps. Three attempts: R8's stock
  tree, R9's wider wires on the nets across the SRAM columns (not routable at
  that width), and R10's loads moved off the columns. What limits it now is
  long branches through the channels and along the columns' ends, which the
  tree stage's straight-wire estimate does not see.
- SRAM advance: `u_match.u_tag1` is 19.0 ps ahead at FF on R10's tree, against
  60 ps; its tap wire gives 272.7 ps of slew at SS. R11's repeater halfway
  along the tap wire took the slew miss away but made that SRAM the latest of
  the twelve (368.1 ps at SS on R11's global route), since the tree stage had
  chosen its tap, by a straight-wire model without a repeater, as the latest
  that still arrives 85 ps ahead; R11's setup before repair fell from -90.9
  to -151.1 ps. The tap choice has to count the repeater and the detour.
- B0 has not been built on a routed A0 database that meets setup. Its ECO
  needs new cells: on R11's final database (which had 610 nets without
  wires, so its figures are indicative only) the flavours left 427 of 1,087
  pins over B0's 110 ps and 3 of 28 short hold endpoints, one a scan path
  from register to register with no cell between.
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- No release: `--release` needs every check to pass, so there is no tag
  `v1.0`.
- Weaknesses found and not yet answered: setup repair at the global route
  stage stops short of its 40 ps aim (R9: +3.7 ps; R10: +25.3 ps; R11: +5.6
  ps); the flow picks the port budgets' reference register for both corners
  at once where sign-off picks one a corner, which put the flow's hold on
  port paths 6.3 ps above sign-off's on R10 (the ECO gives those paths 8 ps
  more margin); the tree stage's own figures count straight wires, so its
  spread (57.8 ps on R10) says little about the routed one; the route-hold
  stage that routed afresh lost 40 ps of setup and was taken out
  (`runs/r8_list_compare.rst`); the surviving mutant holds the overflow bank 1
  enable on, which adds reads that nothing samples; `repair_timing` on a
  routed database took the wires off 610 nets without a message (R11), so
  the ECO no longer uses it without routing.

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
