include = "signoff/rls_tile.limits.toml"
design = "designs/rls_tile.json"

[files]
synth = "build/rls_tile/synth/rls_tile.v"
def = "build/rls_tile/final/rls_tile.def"
gds = "build/rls_tile/final/rls_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rls_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rls_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after the first global placement"

# port budgets of the tile, derived in its constraints from the channel between neighbouring tiles
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "chain_*"
input_ns = [-0.046, 0.540]
output_ns = [-0.046, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [-0.046, 0.540]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_tile_index*"
input_ns = [-0.046, 0.540]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.046, 0.540]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.046, 0.540]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.046, 4.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.046, 4.000]
load_ff = 4
