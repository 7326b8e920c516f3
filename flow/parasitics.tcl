# Parasitics of the final layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

# Layout views and the routed design
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DESIGN_DEF)

# Cut resistances of the kit's wire model, in ohms a cut
# The technology LEF gives the cuts none. V9 takes the value of V8, for which the kit has the last entry.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules
# The rules hold a single process corner, so one file serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "parasitics: $::env(HANDOFF_SPEF)"
