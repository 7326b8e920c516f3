# fps_engine sign-off configuration of the flow's final database
include = ["signoff/fps_engine.limits.toml", "signoff/fps_engine.common.toml"]
design = "design.json"
patience = 3

# Targets of release 1.4 against release 1.3.1 (104.82 mW, setup +18.9 ps at SS, hold +8.6 ps at FF)
[[goal]]
figure = "power_mw"
max = 104.8

[[goal]]
figure = "setup_slack_ns"
min = 0.0185

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[files]
synth = "build/synth/fps_engine.v"
def = "build/fps_engine/6_final.def"
gds = "build/fps_engine/6_final.gds"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/fps_engine.lef"
built = "build/handoff/fps_engine.lef"

[[rebuilt]]
committed = "views/fps_engine_*.lib"
built = "build/handoff/fps_engine_*.lib"

[[rebuilt]]
committed = "views/fps_engine.*.sdc"
built = "build/handoff/fps_engine.*.sdc"
