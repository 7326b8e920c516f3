# Design setup
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Threads, eight unless the make call sets another count
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Timing libraries at both corners
# The macros have a typical view only, which serves both corners.
define_corners slow fast
foreach vt {LVT RVT SLVT} {
    read_liberty -corner slow $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty -corner slow $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty -corner slow $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner slow $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner slow $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    read_liberty -corner fast $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty -corner fast $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty -corner fast $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty -corner fast $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty -corner slow $lib_dir/$macro.lib
    read_liberty -corner fast $lib_dir/$macro.lib
}

# Layout views and design
if {[info exists ::env(DESIGN_DB)]} {
    read_db $::env(DESIGN_DB)
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $lef_dir/$macro.lef
    }
    read_verilog $::env(DESIGN_NETLIST)
    link_design fps_engine
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cut resistances of the kit's wire model, in ohms a cut
# The technology LEF gives the cuts none. Without them the routed passes extracted other clock
# arrivals than sign-off does: on flow run F21 the taps that the first routed pass had aligned
# within 5 ps read 12 ps apart on sign-off's parasitics. V9 takes the value of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Constraints and wire model
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl

# Barred cells, as in synthesis
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use $barred_cells
