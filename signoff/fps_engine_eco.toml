# fps_engine sign-off configuration of a late change on the released database
include = ["signoff/fps_engine.limits.toml", "signoff/fps_engine.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/fps_engine.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# Only the listed cells change master: every cell keeps its place, and every wire and via stays
[frozen]
start = "build/fps_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the change swaps the cells of eco/cells.txt to masters of the same footprint and changes nothing else"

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
