# Final database and hand-off views
source [file join [file dirname [info script]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
global_connect

# Checks of the layout
check_placement -verbose
set antenna_nets [check_antennas]
puts "finish: antenna violations on $antenna_nets nets"

# Database and DEF, written before extraction
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Netlist without the cells that carry no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
    $::env(FINAL_NETLIST)

# Parasitics
# The kit has one set of wire rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
read_spef $::env(FINAL_SPEF)

# Constraints again, so that the port delays count from the mean arrival on these wires
read_sdc $::env(DESIGN_SDC)

# Timing at both corners on the extracted wires
foreach corner {slow fast} {
    puts [format "finish: %s corner, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Views for the chip: layout abstract and constraints
write_abstract_lef -bloat_occupied_layers $views_dir/fps_engine.lef
write_sdc -map_hpins $views_dir/fps_engine.sdc
puts "finish: views in $views_dir"
