include = ["signoff/rls_top.limits.toml", "signoff/rls_top.common.toml"]
design = "build/release_1_5/rls_top.json"

[files]
synth = "build/rls_top/synth/rls_top.v"
def = "build/rls_top/final/rls_top.def"
gds = "build/rls_top/final/rls_top.gds"

# power of release 1.1: at least 10% below release 1.0 (148.72 mW)
[[goal]]
figure = "power_mw"
max = 133.8
