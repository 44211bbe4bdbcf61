# Rajkot-RXM

Rajkot-RXM is the cut-through receive and MPI tag-match block of a 200 Gb/s
fabric NIC. It takes frames from the MAC on a 256-bit stream, matches each
message header against the posted receives in MPI order (a 4-way hashed table
in SRAM and a wildcard list in flops), and writes the payload into the host
buffer over a 256-bit AXI4 write port while the frame is still arriving.
Messages that match nothing wait in an unexpected list and an overflow buffer
until an append claims them. The block is one flat level in ASAP7 at 937.5 MHz
with 12 SRAMs. Revision A0 is implemented first; revision B0 is to be a hold
and transition ECO on the routed A0 database.

![routed layout of run R2: SRAMs by name, cell density shaded](runs/routed_r2_density_small.png)

The block is **not signed off**. The last whole `signoff run` (run R2, at
commit 05d58b4) ended SIGNOFF FAIL with 23 checks passing; its misses are in
`signoff/pending` and below. Since then the flow buffers every port, repairs
with margins taken from R2's extraction gap, repairs hold with the HB delay
cells, and has an ECO stage on the routed database and the B0 stage with its
constraints, sign-off configuration and share check. Run R5, the first A0
closure run from an empty build folder, was stopped at its global route
(`runs/r5_margins_port_buffers.rst`). The pipeline model, brought to the
RTL's timing, found an unlink race in the RTL, and the bench a second fault
(write-backs starved behind append writes). The RTL was changed for both
after the freeze; no physical run carries that change yet. The figures below come from the runs they
name, and the commit of each run is given under the table.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, sign-off | 937.5 MHz, 32 ps uncertainty | WNS -15.7 ps (func), +5,499 ps (shift); 90 endpoints miss | R2 |
| hold at FF, sign-off | 5 ps uncertainty | WNS -9.2 ps in both modes; 117 endpoints miss | R2 |
| placed setup and hold | as above | +4.8 ps, +4.9 ps | P6 |
| clock tree, frozen RTL | as above | setup +3.1 ps, hold -0.6 ps | R2 |
| global route, repaired | as above | setup -0.4 ps, hold +4.6 ps, no overflow | R2 |
| detailed route | no DRC marker, every net routed | 0 markers, every net routed | R2 |
| SRAM clock advance at FF | at least 60 ps | 63.6 to 74.0 ps | R2 (clock tree) |
| clock spread (`clk_core`) | 30 ps planned | 108.3 ps SS, 81.0 ps FF; 51.1 and 43.5 ps with gates in tight groups | R2; R4 (clock tree) |
| clock tree of the mended synthesis and gates | as above | setup 0.0 ps, hold +1.5 ps, 2,585 hold buffers | R4 (clock tree) |
| global route of the mended synthesis and gates | as above | setup -3.0 ps, hold -1.6 ps, no overflow | R4 |
| insertion delay (`clk_core`) | about 300 ps | 403.6 ps mean at SS, extracted | R2 |
| port registers against the mean arrival | 5% of the period | 29.0 ps worst (53.3 ps allowed) | R2 |
| clock-pin slew at TT | at most 60 ps | 242.4 ps; 1,906 of 22,668 pins over | R2 |
| slew at SS | at most 150 ps | 901 pins over, worst 258.7 ps | R2 |
| port buffers | a buffer at each port | 52 inputs without one | R2 |
| IR drop | at most 3% | 1.28% VDD, 0.86% VSS | R2 |
| power | | 105.6 mW at TT on the workload, 60.8 mW of it in SRAMs | R2 |
| DRC, LVS | no violation | 0 judged markers; no short or open (no device extraction in the kit) | R2 |
| signal layers | M2 to M7 | M2 to M7 | R2 |
| scan shift | every chain | 8 of 8 chains on the final netlist | R2 |
| cells | about 116,000 after synthesis | 115,890 after synthesis, 144,978 after R5's clock tree; R2: 133,538 placed | R5, R2 |
| SLVT share | at most 32% | 3.55% of cells | R2 |
| hold-buffer area | under 8% of cell area | 4.37% (11,457 buffers) | R2 |
| utilisation, aspect | 52%, 1.6 | 52.1% before the tree, 58.9% final; 307.6 x 192.2 um (1.60) | P3, R2 |
| bench runs | all pass | 9 of 9 runs (13 of 13 items) | R2 sign-off run |
| headers per 1000 cycles | at least 500 | 500 | R2 sign-off run |
| W beats per 1000 cycles | at least 1000 | 1000 | R2 sign-off run |
| first write latency | at most 12 cycles | 9 | R2 sign-off run |
| line and branch coverage | 90% | 100%, 100% | R2 sign-off run |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | R2 sign-off run |
| protocol models | no error | messages 2,108,761 states, pipeline 652,308 states, no error | `make model` at 96a1a3b |
| RTL proof of the final netlist | proved | fails on R2's netlist; passes on the synthesis of 8aa0fee | R2; own run |
| B0 hold and transition ECO | see `doc/specification.rst` | not reached | |

Runs are listed in `runs/runs.rst`. P3 was made at commit 96a1a3b and P6 at
60ab29d with the synthesis of 20b01b1. R2 is the P6 placement taken through
the back end of commits 690b704 (clock tree), 7374c9b (global route),
4531769 (detailed route) and 05d58b4 (final stage), whose scripts for the
earlier stages are the same; its sign-off run was `make signoff` at 05d58b4.
The figures of R3 come from commit 132a0de, those of R4 from 579c930, those of R5 from cc3e433 (stages through the clock tree and the global route's setup pass). The RTL of every run
since P6 is that of commit 60ab29d.

## What is closed and what is open

RTL freeze is declared at commit 60ab29d: the bench passes all nine runs,
line and branch coverage are 100% and both mutant bars are met. Later RTL
changes need a reason from a report, a review or a failing test, and each is
recorded in `runs/`.

Closed:
- Specification of every port, command, event and register, with the outcome
  where requests meet (`doc/interface.rst`), the plan (`doc/specification.rst`)
  and the integration notes (`doc/integration.rst`).
- Design review table, including the second reading and the architecture
  changes (`doc/design_review.rst`).
- Murphi models of the message protocol and the match pipeline; both pass, and
  each rule of the plan that the review replaced fails in its own variant
  (`doc/protocol_models.rst`).
- Reference model and self-checking testbench with nine runs, all passing,
  with line and branch coverage of 100% and the mutant bars met
  (`doc/verification.rst`).
- Full RTL, one module per file, at full size. Appends are taken at one in two
  cycles, so the workload reaches the header rate of 500 per 1000 cycles.
- Constraints for the `func` and `shift` modes and a flow SDC; the flow
  through detailed placement with timing met in both modes at SS and FF.
- Clock tree with the SRAM clock pins at least 60 ps ahead of the register
  leaves at FF.
- Routing and GDS: R2 is routed on M2 to M7 with no DRC marker, filled, and
  written as database, DEF, netlist and GDS. The whole `signoff run` passes
  23 checks on it, among them DRC, LVS (wiring only), IR drop, power, the
  sign-off constraints, crossings, equivalence with the synthesised netlist
  and the gate-level bench (`runs/r2_frozen_rtl.rst`). The own checks pass
  the scan shift on all eight chains of the final netlist.
- Hand-off views (`make views`): abstract LEF, Liberty and SPEF for SS and
  FF, netlist and SDC, each corner in a session of its own. The sessions of
  that stage were run by hand on the R2 final database (at this commit the
  make target would first rebuild from synthesis), and `scripts/check_views.tcl`
  passed 10 of 10 items on the result: 1,021 pins and 1,462 timing arc sets in
  each model.

Open (each is listed in `signoff/pending`):
- The RTL changed after the freeze for two faults that the pipeline model and
  the bench found: an unlink race (MC-13) and write-backs starved behind
  append writes (`runs/f1_unlink_writeback.rst`). Bench, coverage, the model
  and `make bench-faults` pass on the fixed RTL; it has not been synthesised,
  and every physical run so far carries the RTL of commit 60ab29d.
- Setup at SS and hold at FF after extraction (R2: -15.7 ps on 90 endpoints,
  -9.2 ps on 117). The ECO stage (`flow/eco.tcl`) was run on R2's routed
  database: its extraction read exactly sign-off's figures, and its repair
  added 537 cells and touched 1,134 nets; its detailed route is a full one
  (over 41 GB), and its result is not reported here.
- R5's repair did not reach its 16 ps setup margin (+0.9 ps at the clock tree,
  -46.1 ps after the global route's setup pass). The worst paths are
  `host_wready` into the 256 write data registers and the read data of the
  unexpected list's SRAM into `dr_source`, which crosses the core.
- Hold repair with BUFx2 alone stopped at -35.3 ps at R5's clock tree
  (`RSZ-0064`) and did not converge at its global route. The HB cells cure it
  (+13.7 ps on the same database), but the flow frees them only from the
  route-hold stage on.
- The write FIFO's write enable (`ovf_wr_valid` through `use_drain`) fans out
  across the core; it is not fixed at its cause yet.
- Slew and clock-pin slew after extraction, and the port buffers, on a signed
  database: R2's figures stand until a new database is signed off. The flow
  now buffers every port (1,017 in R5) and checks it.
- B0's limits of 10 ps hold uncertainty and 110 ps data transition are held by
  B0's own SDCs; the configuration cannot tighten a limit that the locked file
  sets per clock, so the `sdc` check holds those SDCs to A0's limits.
- `make signoff` has not been run to its end from an empty build folder.
- The B0 ECO has not been run on an A0 database.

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
| `make cts groute route eco final` | clock tree, global routing with repair (hold with the HB delay cells), detailed routing, ECO on extracted parasitics, final database, DEF, netlist and GDS |
| `make b0`, `make signoff-b0`, `make views-b0` | B0's ECO on A0's final database, its sign-off run with the share check, its views |
| `make check-eco`, `make check-eco-bad` | B0's changed-cell and hold-buffer shares, and both failing on spoilt copies |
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
its inputs changes. Detailed routing peaks at 44 GB with 8 threads, so it
needs the machine to itself.

The block is flat, so timing across a hierarchy does not apply to it.
