# fps_engine sign-off settings that every configuration of the block shares

# Margins held inside the specification's figures
# Register clock pins at TT within 50 ps (the specification allows 60 ps).
[limits]
clock_slew_ps = 50

# Setup at least 10 ps at SS and hold at least 5 ps at FF in every mode (the specification asks
# for zero slack).
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/fps_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fps_engine.shift.sdc"]

# Ports that the locked limits leave out: the same driver and load on every
# port, the scan ports' budgets in functional mode, and one budget of a fifth
# of the 10 ns shift period on every port in shift mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# Scan added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of inferred clock gates are added after synthesis; scan_en low is functional mode"

# Lockup latch of scan chain 0
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on ring_clk that passes the last ring-domain bit of scan chain 0 to the core domain half a cycle late"

# Zero bits of the output record
[[allow]]
what = "constant_output"
names = ["out_data[95]", "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 127:95 of a record are zero by the record format, so the FIFO stores only bits 94:0"

# Handshakes between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request*", "u_ring_node.snapshot_acknowledge*"]
reason = "four-phase handshake from the ring into the core's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.command_acknowledge*", "u_core_link.snapshot_request*"]
reason = "four-phase handshake from the core into the ring's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_*"]
reason = "configuration is static while the command request is high and is captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.snapshot_status*", "u_core_link.snapshot_load_cycles*", "u_core_link.snapshot_sample_cycles*", "u_core_link.snapshot_query_cycles*", "u_core_link.snapshot_iteration_max*"]
reason = "the status snapshot is static while the snapshot request is high and is captured once the synchronized request is seen, with the ring_clk period at most 16 clk periods (Interface of fps_engine, Ports)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop reset synchronizer of its own domain"
