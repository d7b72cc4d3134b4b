include = "signoff/rls_tile.limits.toml"
design = "designs/rls_tile.json"

[files]
synth = "build/rls_tile/synth/rls_tile.v"
def = "build/rls_tile/final/rls_tile.def"
gds = "build/rls_tile/final/rls_tile.gds"
