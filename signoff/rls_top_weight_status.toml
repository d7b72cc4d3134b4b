include = ["signoff/rls_top.limits.toml", "signoff/rls_top.common.toml"]
design = "build/eco/weight_status/rls_top.json"

# the ECO of release 1.2 on the routed release 1.1 top, with the synthesis of the patched RTL
[files]
synth = "build/eco/weight_status/synth/rls_top.v"
def = "build/eco/weight_status/final/rls_top.def"
gds = "build/eco/weight_status/final/rls_top.gds"

# The start is the routed release 1.1 top ahead of fill, as make rebuilds it, because fill is placed
# again around the new cells and a removed filler would count as a removed cell.
[frozen]
start = "build/eco/weight_status/start/rls_top.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the weight-set status to the signed-off release 1.1 top without moving its cells"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# twice the estimate of 108 cells (make eco-estimate)
[[goal]]
figure = "cells_added"
max = 216
