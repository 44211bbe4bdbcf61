include = "signoff/rxm.limits.toml"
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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronisers take their scan inputs, so the raw resets reach no flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req", "u_reg_bridge.bridge_ack"]
reason = "request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "acc_rdata"]
reason = "held from the request until the acknowledge has returned low, and taken only behind the synchronised request or acknowledge"
