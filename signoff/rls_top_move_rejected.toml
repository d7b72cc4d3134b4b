include = ["signoff/rls_top.limits.toml", "signoff/rls_top.common.toml"]
design = "build/eco/move_rejected/rls_top.json"

# release 1.4: the metal-only change on the routed and filled release 1.3 top, with the synthesis of the
# patched RTL
[files]
synth = "build/eco/move_rejected/synth/rls_top.v"
def = "build/eco/move_rejected/final/rls_top.def"
gds = "build/eco/move_rejected/final/rls_top.gds"

# The change may alter M1 to M4 and V1 to V3 alone. Every layer from V4 up that the layout holds must
# stay exactly as in release 1.3, so that those masks are reused.
[frozen]
start = "build/rls_top/final/rls_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change on the base layers of the release 1.3 top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# power of release 1.1: at least 10% below release 1.0 (148.72 mW)
[[goal]]
figure = "power_mw"
max = 133.8
