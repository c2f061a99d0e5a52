# release 1.4: the step_late flag added by ECO to the routed top of release 1.3
include = ["signoff/pv_engine.limits.toml", "signoff/pv_engine.bumps.toml", "signoff/pv_engine.common.toml"]
design = "build/pv_engine_eco1/src/design.json"
patience = 2

[vars]
eco = "build/pv_engine_eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[frozen]
start = "build/pv_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites of the routed top of release 1.3 and moves or removes none of its cells"

# set from the change's size before the first run: 30 cells of logic and flops, a few hold buffers,
# and the nets that gain pins (the since_accept, header address, clock, scan and enable nets)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
