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

# Database and DEF
# The final timing report reads sign-off's extraction of this DEF (flow/stage_timing.tcl).
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Netlist without the cells that carry no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
    $::env(FINAL_NETLIST)

# Views for the chip: layout abstract and constraints
write_abstract_lef -bloat_occupied_layers $views_dir/fps_engine.lef
write_sdc -map_hpins $views_dir/fps_engine.sdc
puts "finish: views in $views_dir"
