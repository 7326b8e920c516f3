# fps_engine sign-off configuration
include = "signoff/fps_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fps_engine.synth.v"
def = "build/fps_engine/6_final.def"
gds = "build/fps_engine/6_final.gds"

# project's own replace-on-write models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
