kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "sym*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_update_cycles"
max = 44

[[goal]]
figure = "die_area_um2"
min = 67400
max = 69000
