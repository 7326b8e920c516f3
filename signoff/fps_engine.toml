# fps_engine sign-off configuration of the flow's own database (flow run F61)
include = ["signoff/fps_engine.limits.toml", "signoff/fps_engine.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/fps_engine.v"
def = "build/fps_engine/6_final.def"
gds = "build/fps_engine/6_final.gds"

# The hand-off views are ECO 1's, so signoff/fps_engine_eco1.toml compares them with the committed
# copies, and this configuration does not.
