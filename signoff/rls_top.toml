include = "signoff/rls_top.limits.toml"
design = "designs/rls_top.json"

[files]
synth = "build/rls_top/synth/rls_top.v"
def = "build/rls_top/final/rls_top.def"
gds = "build/rls_top/final/rls_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rls_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rls_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the top's scan flops and stitches them ahead of the tiles' chains"

# axi_clk keeps running at its pin in shift mode, where the clock mux leaves it without a flop
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# ports that the locked limits leave to the implementation
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4

# in shift mode every data port takes the scan budget
[[timing.port]]
name = "sym*"
modes = ["shift"]
input_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ref*"
modes = ["shift"]
input_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "wt_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
