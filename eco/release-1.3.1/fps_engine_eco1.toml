# fps_engine sign-off configuration of ECO 1, the threshold-voltage recovery on flow run F61
include = ["signoff/fps_engine.limits.toml", "signoff/fps_engine.common.toml"]
design = "design.json"
patience = 3

# Targets of ECO 1 against release 1.2.2 (105.5 mW, setup +19.0 ps at SS, hold +8.6 ps at FF)
[[goal]]
figure = "power_mw"
max = 104.9

[[goal]]
figure = "setup_slack_ns"
min = 0.0185

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[files]
synth = "build/synth/fps_engine.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# Only threshold voltages change: every cell keeps its place, and every wire and via stays
[frozen]
start = "build/fps_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 1 swaps SLVT cells to the LVT masters of the same footprint and changes nothing else"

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
