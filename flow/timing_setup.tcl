# Timing session of one corner on the final netlist
# Environment: TIMING_CORNER (SS, TT or FF), DESIGN_NETLIST, DESIGN_SPEF, SEQ_LIB_DIR (optional).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(TIMING_CORNER)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries of this corner alone
# The sequential cells come from SEQ_LIB_DIR where the make call names a run-time copy.
set seq_lib_dir [expr {[info exists ::env(SEQ_LIB_DIR)] ? $::env(SEQ_LIB_DIR) : $lib_dir}]
foreach vt {LVT RVT SLVT} {
    read_liberty $seq_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Netlist and parasitics
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $lef_dir/$macro.lef
}
read_verilog $::env(DESIGN_NETLIST)
link_design fps_engine
read_spef $::env(DESIGN_SPEF)

# Analysis as at sign-off: on-chip variation, asynchronous and gating checks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Constraints, then the parasitics once more
# An SDC that asks for clock arrivals leaves each net with its reduced model, which a later load
# does not reach, so the wires are read again once the constraints stand.
proc read_constraints {script} {
    uplevel #0 $script
    read_spef $::env(DESIGN_SPEF)
}

# Slack table of the session
source [file join [file dirname [info script]] slack_table.tcl]
