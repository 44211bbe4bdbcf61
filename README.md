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

![placed layout, run P1](runs/placed_p1_small.png)

The block is **not signed off**. The RTL is complete at full size but does not
yet pass its testbench, and the flow reaches detailed placement.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 937.5 MHz at SS | placed WNS -64.3 ps (func), aim -53 ps | P1 |
| hold at FF | 5 ps uncertainty | placed WNS +5.0 ps | P1 |
| shift mode | 100 MHz | placed WNS +5530 ps | P1 |
| cells | about 52,000 | 114,402 after synthesis at `WILDCARD_DEPTH` 4 | S1 |
| SLVT share | at most 32% | 4.1% of cells after placement | P1 |
| utilisation, aspect | 52%, 1.6 | 51.6%, 311.0 x 194.4 um (1.60) | P1 |
| bench runs | all pass | 5 of 9 pass | bench at 1dd0e74 |
| headers per 1000 cycles | at least 500 | 70 in a failing workload run, not counted | bench at 2cdf359 |
| W beats per 1000 cycles | at least 1000 | 1000 in a failing workload run, not counted | bench at 2cdf359 |
| first write latency | at most 12 cycles | 9 in a failing workload run, not counted | bench at 2cdf359 |
| protocol models | no error | messages 2,108,761 states, pipeline 652,308 states, no error | `make model` at 62ba6bf |
| signal layers, IR drop, max transition, B0 hold and transition, hold buffers | see `doc/specification.rst` | not reached (no clock tree or routing yet) | |

Runs are described in `runs/runs.rst`. P1 and S1 were made at commit 64a70de,
the three bench figures at commit 2cdf359, and the pass count of the bench runs
at commit 1dd0e74, which holds the RTL and bench of this README. The RTL has
changed since P1 (the payload input stage and fixes in the unexpected list),
and the flow has not been run on it yet.

## What is closed and what is open

Closed:
- Specification of every port, command, event and register, with the outcome
  where requests meet (`doc/interface.rst`), the plan (`doc/specification.rst`)
  and the integration notes (`doc/integration.rst`).
- Design review table, including the second reading (`doc/design_review.rst`).
- Murphi models of the message protocol and the match pipeline; both pass, and
  each rule of the plan that the review replaced fails in its own variant
  (`doc/protocol_models.rst`).
- Reference model and self-checking testbench with nine runs
  (`doc/verification.rst`).
- Full RTL, one module per file, at full size.
- Constraints for the `func` and `shift` modes and a flow SDC; the flow through
  detailed placement, with the floorplan designed from the data flow.

Open (each is listed in `signoff/pending`):
- Four of the nine bench runs fail. `findings`, `registers`, `resets`, `limits`
  and `errors` pass. `workload` fails because appends are taken at one in eight
  cycles where the header rate needs one in two, `review` because a write FIFO
  failure on a message's last beat comes after its commit (SR-1), and both
  `random` runs on an AW that the bench records as accepted one edge before the
  design sees `host_awready`, which is not yet settled as a bench or a design
  fault.
- The commit of a two- or three-beat message is decided at L+5 or L+4, where
  the specification allows L+3.
- Placed setup at SS is 11 ps short of the aim; the cause (the M1 age compare
  mapped as a ripple borrow) and its RTL fix are in `runs/p1_first_placement.rst`.
- The cell count is 2.2 times the plan (`runs/s1_cell_count.rst`).
- The locked limits give a planned size of 104,000 cells where the requirements
  plan about 52,000.
- Clock tree, routing, GDS, the whole sign-off run, coverage, mutants, the B0
  ECO and the hand-off views.

## Tools

Required: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur` and gcc.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run signoff/rxm.toml --only lock,design,bench`, the flow through global
placement and scan stitching, `signoff run --early` on the stitched database,
the floorplan and scan check, and the four-state reset check, and ends with a
line `ci: N passed, N failed`.

| command | result |
|---|---|
| `make synth floorplan scan global stitch place` | each stage's checkpoint under `build/rxm/` |
| `make timing` | placed timing in both modes |
| `make picture` | PNG of the placed layout |
| `make model` | both Murphi models |
| `scripts/xcheck.sh` | four-state check that no control output is unknown after reset |

`build/` may be a link to a cache folder. A stage is redone when the content of
its inputs changes.

The block is flat, so timing across a hierarchy does not apply to it.
