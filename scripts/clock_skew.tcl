# Clock skew at one corner
# Environment: CHECK_DEF, CHECK_SPEF (optional), CHECK_SDC, CHECK_CORNER (SS, TT or FF), SKEW_LIMIT_PS.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT_PS)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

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
read_def $::env(CHECK_DEF)

# Built tree, extracted wires where given
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Arrival without derates
# Skew is the spread of the clock's own arrival; the derates are margins on paths.
unset_timing_derate

# Latest clock arrival at every register and macro clock pin of the core domain
set pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"]
if {[llength $pins] == 0} {
    puts "clock skew $corner: no register clock pins on clk"
    exit 1
}
set arrivals {}
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        puts "clock skew $corner: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]

# Earliest and latest pins
puts "clock skew $corner: [llength $arrivals] clock pins on clk"
foreach item [lrange $arrivals 0 2] {
    puts [format "  early %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
foreach item [lrange $arrivals end-2 end] {
    puts [format "  late  %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
set skew [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner $skew]

# Shared gates whose part buffers see a slow edge
# A clock gate that drives only part buffers (named *_drive*), two or more, is listed where the
# slew at one of their inputs is over 60 ps. The list does not decide the check.
set shared 0
set slow {}
foreach gate [get_cells -quiet -filter "ref_name=~ICG*"] {
    set output [get_pins -quiet -of_objects $gate -filter "direction==output"]
    if {[llength $output] != 1} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    if {[llength $loads] < 2} continue
    set parts [lsearch -all -regexp [lmap load $loads {get_full_name [$load instance]}] {_drive\d*$}]
    if {[llength $parts] != [llength $loads]} continue
    incr shared
    set worst 0.0
    foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst > 60.0} {
        lappend slow [list [get_full_name $gate] [get_property $gate ref_name] $worst]
    }
}
set slow [lsort -real -decreasing -index 2 $slow]
puts "clock skew $corner: [llength $slow] of $shared shared gates give their part buffers over 60 ps"
foreach item $slow {
    puts [format "  shared gate %6.1f ps  %s (%s)" [lindex $item 2] [lindex $item 0] [lindex $item 1]]
}
puts "FIGURE shared_gates_over_60ps_$corner [llength $slow]"

# Judge against the limit
if {$skew > $limit} {
    puts [format "clock skew $corner: FAIL, %.1f ps over the limit of %s ps" $skew $limit]
    exit 1
}
puts [format "clock skew $corner: PASS, %.1f ps within %s ps" $skew $limit]
