# Liberty view of the block at one corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(VIEW_CORNER)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
# Threads, eight unless the make call sets another count
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries of this corner alone
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DESIGN_DEF)
read_spef $::env(DESIGN_SPEF)

# Constraints without the driving cells
# A driving cell on the clock port would be counted into every arc of the view.
set source [open $::env(DESIGN_SDC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
set constraints [file rootname $::env(VIEW_LIB)].sdc
set target [open $constraints w]
puts $target [join $kept "\n"]
close $target
set ::clock_tree_built 1
read_sdc $constraints

write_timing_model -library_name fps_engine_$corner -cell_name fps_engine $::env(VIEW_LIB)
puts "view: $::env(VIEW_LIB)"
