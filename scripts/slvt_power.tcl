# Workload power with SLVT cells at LVT
# Environment: DESIGN_NETLIST, DESIGN_SPEF (TT), POWER_DIR (sign-off's power folder, for its port
# loads), ACTIVITY (sign-off's activity script), SWAP_DIR, SWAP_SETS, POWER_TABLE.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Read the typical libraries, with sign-off's macro views
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach view [glob $::env(POWER_DIR)/macro*.lib] {
    read_liberty $view
}

# Read the netlist, wires, port loads and the workload's activity
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_verilog $::env(DESIGN_NETLIST)
link_design fps_engine
read_spef $::env(DESIGN_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_DIR)/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY)

# Sum the block's power in mW, or that of a list of cells
proc total_mw {} {
    return [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
}
proc cells_mw {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
    }
    return [expr {1e3 * $sum}]
}

# Swap a list of cells to their LVT masters of the same footprint, or back
proc swap_cells {names from to} {
    set count 0
    foreach name $names {
        set instance [get_cells $name]
        set master [get_property $instance ref_name]
        if {![string match *_ASAP7_75t_$from $master]} continue
        replace_cell $instance [get_lib_cells */[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]]
        incr count
    }
    return $count
}

# Measure each set as built and at LVT
set table [open $::env(POWER_TABLE) w]
puts $table "set\tcells\ttotal_mw\tcells_mw\ttotal_lvt_mw\tcells_lvt_mw"
set baseline [total_mw]
puts [format "slvt power: %.3f mW as built" $baseline]
foreach set $::env(SWAP_SETS) {
    set path [file join $::env(SWAP_DIR) $set.txt]
    set source [open $path]
    set names [lsearch -all -inline -not [split [read $source] "\n"] {}]
    close $source
    set before [cells_mw $names]
    set count [swap_cells $names SL L]
    set total [total_mw]
    set after [cells_mw $names]
    swap_cells $names L SL
    puts $table [join [list $set $count [format %.3f $baseline] [format %.3f $before] [format %.3f $total] [format %.3f $after]] \t]
    flush $table
    puts [format "slvt power: %s, %d cells, %.3f mW at LVT (cells %.3f to %.3f mW)" $set $count $total $before $after]
}
close $table
