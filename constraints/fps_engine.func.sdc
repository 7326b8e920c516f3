# fps_engine functional mode

# Clock tree state
# The flow sources this file again once the tree is built, with ::clock_tree_built set to 1, so that
# clocks become propagated and the port delays follow the registers' mean arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set core_period 727
set ring_period 10000

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Slew limit on both clock trees, in ps
set_max_transition -clock_path 80 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# scan_en is held low in functional mode, which keeps every scan flop on its data input and lets the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is held low in functional mode, which routes both resets through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Load stream, north edge
set_input_delay {*}$core_edge -max 290 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_edge -max 290 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Output stream, south edge
set_input_delay {*}$core_edge -max 400 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 330 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid out_data[*]}]

# Register ring, west edge
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain ports, budgets of the stream ports on the same edges
# Chain 0 begins with the ring domain's flops, so scan_in[0] counts from the ring clock.
set core_scan_inputs {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$ring_edge -max 290 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max 290 [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Asynchronous inputs
# rst_n is sampled by the core reset synchronizer alone; the bound keeps the port wire short, and
# the synchronizer, not hold, protects the first stage.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold check on rst_n: it has no clock relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is sampled by the ring reset synchronizer alone; bounded to one core period like rst_n.
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
# No hold check on ring_rst_n: it has no clock relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Commands and configuration cross from the ring to the core under a four-phase handshake into
# two-flop synchronizers; one core period bounds the skew between the request and its data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to clk: the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status snapshots and acknowledges cross from the core to the ring under the same handshake; the
# same bound of one core period applies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to ring_clk: the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
