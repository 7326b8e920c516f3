# fps_engine scan shift mode, hand-off constraints
# Written by scripts/handoff_sdc.py from constraints/fps_engine.shift.sdc and the clock arrival of the final layout.
# Do not edit: make handoff writes it again.

set shift_period 10000

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, driven in phase with the core clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Slew limit on both clock trees, in ps
set_max_transition -clock_path 80 [all_clocks]

set_propagated_clock [all_clocks]

# Test pins
# scan_en is held high in shift mode, which selects the scan input of every flop and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high in shift mode, which bypasses the reset synchronizers with the reset pins.
set_case_analysis 1 [get_ports scan_mode]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
# Only the chains carry data in shift, so every port gets the same budget of a fifth of the period.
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
set port_budget 2000

# Scan chains
set_input_delay -clock clk -max [expr {$port_budget + $core_edge_late}] [get_ports {scan_in[*]}]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports {scan_in[*]}]
set_output_delay -clock clk -max [expr {$port_budget - $core_edge_late}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min [expr {0 - $core_edge_early}] [get_ports {scan_out[*]}]

# Resets, applied straight to the logic through the synchronizer bypass
set_input_delay -clock clk -max [expr {$port_budget + $core_edge_late}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {$port_budget + $ring_edge_late}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min [expr {0 + $ring_edge_early}] [get_ports ring_rst_n]

# Load and output streams
set_input_delay -clock clk -max [expr {$port_budget + $core_edge_late}] [get_ports {in_valid in_data[*] out_ready}]
set_input_delay -clock clk -min [expr {0 + $core_edge_early}] [get_ports {in_valid in_data[*] out_ready}]
set_output_delay -clock clk -max [expr {$port_budget - $core_edge_late}] [get_ports {in_ready out_valid out_data[*]}]
set_output_delay -clock clk -min [expr {0 - $core_edge_early}] [get_ports {in_ready out_valid out_data[*]}]

# Register ring
set_input_delay -clock ring_clk -max [expr {$port_budget + $ring_edge_late}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock ring_clk -min [expr {0 + $ring_edge_early}] [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -clock ring_clk -max [expr {$port_budget - $ring_edge_late}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -min [expr {0 - $ring_edge_early}] [get_ports {ring_out_valid ring_out_data[*]}]
