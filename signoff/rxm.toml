# the feed points of [power] are generated from the floorplan by scripts/power_sources.tcl
include = ["signoff/rxm.limits.toml", "signoff/rxm_power.toml"]
design = "design.json"

[files]
synth = "build/rxm/synth/rxm_synth.v"
odb = "build/rxm/final/rxm_final.odb"
gds = "build/rxm/final/rxm_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxm_shift.sdc"]

# Scan ports are functional outputs of the last flop of each chain, so they keep in func mode
# the share of the period (40%) that the shift budget gives them, against their chain's clock.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets from outside the block, each sampled by its own two-flop reset synchroniser"

# Shift mode has no entry of its own: the crossings check searches that mode only for its
# scan chains, and an entry there matches nothing.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req", "u_reg_bridge.bridge_ack"]
reason = "request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "acc_rdata"]
reason = "held from the request until the acknowledge has returned low, and taken only behind the synchronised request or acknowledge"


# Write addresses are 32-byte aligned beats inside a 40-bit buffer address space, and a burst
# is at most four beats (Interface, sections Ports and Bursts), so these address and length
# bits are constant low by design. They stay on the port for the AXI4 width.
[[allow]]
what = "constant_output"
names = [
  "host_awaddr[0]", "host_awaddr[1]", "host_awaddr[2]", "host_awaddr[3]", "host_awaddr[4]", "host_awaddr[40]", "host_awaddr[41]", "host_awaddr[42]",
  "host_awaddr[43]", "host_awaddr[44]", "host_awaddr[45]", "host_awaddr[46]", "host_awaddr[47]", "host_awaddr[48]", "host_awaddr[49]", "host_awaddr[50]",
  "host_awaddr[51]", "host_awaddr[52]", "host_awaddr[53]", "host_awaddr[54]", "host_awaddr[55]", "host_awaddr[56]", "host_awaddr[57]", "host_awaddr[58]",
  "host_awaddr[59]", "host_awaddr[60]", "host_awaddr[61]", "host_awaddr[62]", "host_awaddr[63]", "host_awlen[2]", "host_awlen[3]", "host_awlen[4]",
  "host_awlen[5]", "host_awlen[6]", "host_awlen[7]",
]
reason = "AXI4 write address bits below the 32-byte beat and above the 40-bit buffer address, and burst length bits above the four-beat limit, are constant low by design"

# a frame that has already failed is listed again, so that an abort can come after the next
# allocation; the unexpected list's assertions must stop the bench
[[fault]]
patch = "tests/cases/failed_frame_listed.patch"
fails = "bench"

[[coverage.exclude]]
module = "rxm_match"
text = ["default: result = 1'b1;"]
reason = "way_first is called only with two different ways, and each ordered pair of different ways has its own case item."

[[coverage.exclude]]
module = "rxm_reg_bridge"
text = ["default: begin"]
reason = "reg_state holds three states in two bits. Reset enters REG_WAIT, and no transition leads to the fourth code."

[[coverage.exclude]]
module = "rxm_unexpected"
text = ["default: begin"]
reason = "The walker state is only ever written with the five codes of walk_t, at reset, at the start of a walk and in the case arms, so the default arm can see only the three unused codes."

[[coverage.exclude]]
module = "rxm_match"
text = ["cm_on_byp"]
reason = "A commit never meets its receive in the append bypass register. A table receive leaves it at its tag write, in the first cycle after the post without a header in M0, and a wildcard receive two cycles after the post. A message that met the receive there has a beat without a header right after its own, so the release comes before its commit, which is decided at L+2 or later. An older receive at the same place cannot be committed then either, since an append never takes a valid, pending or reserved place and an unlink holds the command unit until that receive's writes have their responses."
