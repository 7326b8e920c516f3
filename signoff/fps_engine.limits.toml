# Bleak-FPS sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.022]

# ring clock, functional
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# load stream, north edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# output stream, south edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sampling loop latency beyond one sweep of the cloud
[[goal]]
figure = "loop_latency_cycles"
value = "bench_iteration_cycles - 4096 / bench_lanes"
max = 16

# outline at the frozen RTL, 62% starting utilization, 4:1 die
[[goal]]
figure = "die_area_um2"
max = 60700

# footprint fixed from release 1.1 on: die 483.84 x 120.96 um
[[goal]]
figure = "die_width_um"
min = 483.83
max = 483.85

[[goal]]
figure = "die_height_um"
min = 120.95
max = 120.97

# workload power as recovered in release 1.1
[[goal]]
figure = "power_mw"
max = 109
