include = ["signoff/pv_engine.limits.toml", "signoff/pv_engine.bumps.toml", "signoff/pv_engine.common.toml"]
design = "design.json"
# the bench runs on gate-level netlists of the whole engine; on a loaded machine one of them passed
# the default 20 minutes
patience = 2

[vars]
top = "build/pv_engine"

[files]
synth = "$top/1_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"
