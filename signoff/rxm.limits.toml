kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.005, 0.032]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.032]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["cmd_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_header_rate_per_kcycle"
min = 500

[[goal]]
figure = "bench_beat_rate_per_kcycle"
min = 1000

[[goal]]
figure = "bench_first_write_latency_cycles"
max = 12

# outline at 52% utilisation of the RTL's cells and SRAMs (19,478.3 and 15,417.4 um2 at commit
# 8b7af45), aspect 1.6, with the core margin and half a step of the row grid
[[goal]]
figure = "die_area_um2"
max = 70100
