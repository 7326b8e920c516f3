# fps_engine functional mode, hand-off constraints
# Written by scripts/handoff_sdc.py from constraints/fps_engine.func.sdc and the clock arrival of the final layout.
# Do not edit: make handoff writes it again.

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

set_propagated_clock [all_clocks]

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
# Arrival of the rising clock edge at the register nearest the mean clock arrival of the final
# layout, early and late, in ps. Set timing_corner to SS, TT or FF before reading this file.
array set clock_arrival {
    SS,clk {551.401 634.622}
    SS,ring_clk {482.522 546.417}
    TT,clk {413.960 477.433}
    TT,ring_clk {355.989 402.994}
    FF,clk {336.890 387.243}
    FF,ring_clk {281.170 316.919}
}
if {![info exists ::timing_corner] || ![info exists clock_arrival($::timing_corner,clk)]} {
    error "fps_engine constraints: set timing_corner to SS, TT or FF before reading them"
}
lassign $clock_arrival($::timing_corner,clk) core_edge_early core_edge_late
lassign $clock_arrival($::timing_corner,ring_clk) ring_edge_early ring_edge_late

# Load stream, north edge
set_input_delay -clock clk -max [expr {290 + $core_edge_late}] [get_ports {in_valid in_data[*]}]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports {in_valid in_data[*]}]
set_output_delay -clock clk -max [expr {290 - $core_edge_late}] [get_ports in_ready]
set_output_delay -clock clk -min [expr {0 - $core_edge_early}] [get_ports in_ready]

# Output stream, south edge
set_input_delay -clock clk -max [expr {400 + $core_edge_late}] [get_ports out_ready]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports out_ready]
set_output_delay -clock clk -max [expr {330 - $core_edge_late}] [get_ports {out_valid out_data[*]}]
set_output_delay -clock clk -min [expr {0 - $core_edge_early}] [get_ports {out_valid out_data[*]}]

# Register ring, west edge
set_input_delay -clock ring_clk -max [expr {5000 + $ring_edge_late}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock ring_clk -min [expr {0 + $ring_edge_early}] [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -clock ring_clk -max [expr {5000 - $ring_edge_late}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -min [expr {0 - $ring_edge_early}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain ports, budgets of the stream ports on the same edges
# Chain 0 begins with the ring domain's flops, so scan_in[0] counts from the ring clock.
set core_scan_inputs {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay -clock ring_clk -max [expr {290 + $ring_edge_late}] [get_ports {scan_in[0]}]
set_input_delay -clock ring_clk -min [expr {0 + $ring_edge_early}] [get_ports {scan_in[0]}]
set_input_delay -clock clk -max [expr {290 + $core_edge_late}] [get_ports $core_scan_inputs]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports $core_scan_inputs]
set_output_delay -clock clk -max [expr {330 - $core_edge_late}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min [expr {0 - $core_edge_early}] [get_ports {scan_out[*]}]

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
