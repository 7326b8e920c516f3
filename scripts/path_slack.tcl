# Slack of the main path classes at the slow corner
# Environment: CHECK_DEF, CHECK_SPEF (optional), CHECK_SDC, and optionally PATH_FLOORS_PS (CLASS=PS
# pairs, 0 ps where none is given) and PATH_FIGURE_PREFIX. With CHECK_TABLE the script writes the
# slack of every endpoint instead, on side CHECK_SIDE (max or min), at CHECK_CORNER (SS by default),
# with the sequential libraries from CHECK_SEQ_DIR where given.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Libraries of one corner, the slow one unless named
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set seq_dir [expr {[info exists ::env(CHECK_SEQ_DIR)] ? $::env(CHECK_SEQ_DIR) : $lib_dir}]
foreach vt {LVT RVT SLVT} {
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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

# Clock arrival at a reference pin, late for max and early for min
proc reference_arrival {pin clock side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        puts "path slack: FAIL, no arrival of $clock at [get_full_name $pin]: $text"
        exit 1
    }
    return [expr {$side eq "max" ? $late : $early}]
}

# Port delays from the reference register's arrival on the side of the check
# Timers differ on a port delay with a reference pin. For setup at an output, the router's timer
# takes the pin's early arrival with reconvergence credit, and sign-off's timer its late arrival,
# which gave out_data 55 ps more slack in sign-off run 6. Each such delay is therefore set against
# the clock edge, moved by the arrival that sign-off takes, which is the late one for -max and the
# early one for -min at inputs and outputs alike.
proc port_delay {command direction args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [$command {*}$args]
    }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set at [lsearch -exact $args -clock]
    if {$at < 0} {
        puts "path slack: FAIL, a port delay on [get_full_name $pin] names no clock"
        exit 1
    }
    set clock [get_name [get_clocks [lindex $args $at+1]]]
    set sides {}
    foreach side {max min} {
        if {"-$side" in $args} {
            lappend sides $side
        }
    }
    if {$sides eq ""} {
        set sides {max min}
    }
    set flags [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
    lassign [lrange $args end-1 end] delay ports
    foreach side $sides {
        set arrival [reference_arrival $pin $clock $side]
        set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        $command {*}$flags -$side $shifted $ports
        if {"-add_delay" ni $flags} {
            lappend flags -add_delay
        }
    }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} { port_delay sdc_set_input_delay input {*}$args }
proc set_output_delay {args} { port_delay sdc_set_output_delay output {*}$args }

# Built tree, extracted wires where given
# The wires are read before the constraints ask for clock arrivals, in the order that sign-off
# uses. Without them the clocks must be known before the estimate, which sets their own wire values.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    read_sdc $::env(CHECK_SDC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Constraints and derates on these wires, so that the port delays count from the mean arrival on them
read_sdc $::env(CHECK_SDC)

# Table of every endpoint, for comparing two readings
if {[info exists ::env(CHECK_TABLE)]} {
    set side $::env(CHECK_SIDE)
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "path slack: FAIL, no endpoint on side $side"
        exit 1
    }
    set table [open $::env(CHECK_TABLE) w]
    set worst 1e9
    foreach end $ends {
        set slack [expr {[get_property $end slack] * 1.0}]
        set worst [expr {min($worst, $slack)}]
        puts $table [format "%s\t%.4f\t%s" [get_full_name [get_property $end endpoint]] $slack \
            [get_full_name [get_property $end startpoint]]]
    }
    close $table
    puts [format "path slack: %d endpoints at %s, side %s, worst %.4f ps" [llength $ends] $corner $side $worst]
    exit 0
}

# Worst path between two sets, or fail when a set is empty
proc worst_path {label from to} {
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts "path slack: FAIL, $label: [llength $from] start and [llength $to] end objects"
        exit 1
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "path slack: FAIL, $label: no timed path"
        exit 1
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "  %-30s %8.1f ps  %s -> %s" $label $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    return $slack
}

# Broadcast: the centroid and squared radius registers to the lanes
set broadcast_registers [get_cells {u_control.g_broadcast*copy_* u_control.g_radius*copy*}]
set lane_inputs [get_pins {g_lane*/D}]
puts "path slack: [llength $broadcast_registers] broadcast registers, [llength $lane_inputs] lane inputs"
set broadcast [worst_path "broadcast to lanes" $broadcast_registers $lane_inputs]

# Stall: the registered stall to every endpoint, clock gate enables included
set stall_register [get_cells {u_skid_fifo.stall_register*}]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"]
set stall [worst_path stall $stall_register [concat [all_registers -data_pins] $gate_enables]]
worst_path "stall to clock gate enables" $stall_register $gate_enables

# Macro reads: every macro's outputs to the registers and clock gates they reach
set macros [get_cells -filter "ref_name=~fakeram*" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction==output"]
puts "path slack: [llength $macros] macros, [llength $macro_outputs] macro outputs"
set macro_read [worst_path "macro read" $macros [concat [all_registers -data_pins] $gate_enables]]

# Argmax tree: any register to the tree's registers
set argmax_inputs {}
foreach pin [all_registers -data_pins] {
    if {[string match {u_argmax_tree.*} [get_full_name $pin]]} {
        lappend argmax_inputs $pin
    }
}
set argmax [worst_path "argmax tree" [all_registers -cells] $argmax_inputs]

# Ports: inputs to registers and registers to outputs
set ports_in [worst_path "input ports" [all_inputs] [concat [all_registers -data_pins] $gate_enables]]
set ports_out [worst_path "output ports" [all_registers -cells] [all_outputs]]

# Each port budget of the functional mode
# The scan ports are untimed here, since scan_en holds the flops on their data inputs.
set endpoints [concat [all_registers -data_pins] $gate_enables]
set port_figures {}
foreach {group pattern} {load_in {in_valid in_data[*]} load_out in_ready output_in out_ready \
        output_out {out_valid out_data[*]} ring_in {ring_in_valid ring_in_data[*]} \
        ring_out {ring_out_valid ring_out_data[*]}} {
    set ports [get_ports $pattern]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set slack [worst_path "port group $group" $ports $endpoints]
    } else {
        set slack [worst_path "port group $group" [all_registers -cells] $ports]
    }
    lappend port_figures $group $slack
}

set prefix [expr {[info exists ::env(PATH_FIGURE_PREFIX)] ? $::env(PATH_FIGURE_PREFIX) : ""}]
puts [format "FIGURE %sbroadcast_slack_ps %.1f" $prefix $broadcast]
puts [format "FIGURE %sstall_slack_ps %.1f" $prefix $stall]
puts [format "FIGURE %smacro_read_slack_ps %.1f" $prefix $macro_read]
puts [format "FIGURE %sargmax_slack_ps %.1f" $prefix $argmax]
puts [format "FIGURE %sinput_port_slack_ps %.1f" $prefix $ports_in]
puts [format "FIGURE %soutput_port_slack_ps %.1f" $prefix $ports_out]
foreach {group slack} $port_figures {
    puts [format "FIGURE %sport_%s_slack_ps %.1f" $prefix $group $slack]
}

# Floors of the classes
set floors {broadcast 0 stall 0 macro_read 0 argmax 0 input_port 0 output_port 0}
if {[info exists ::env(PATH_FLOORS_PS)]} {
    foreach pair $::env(PATH_FLOORS_PS) {
        if {![regexp {^(\w+)=(-?[0-9.]+)$} $pair -> class floor] || ![dict exists $floors $class]} {
            puts "path slack: FAIL, unknown floor $pair"
            exit 1
        }
        dict set floors $class $floor
    }
}

# Judge each class
set failed 0
foreach {class slack} [list broadcast $broadcast stall $stall macro_read $macro_read argmax $argmax \
        input_port $ports_in output_port $ports_out] {
    set label [string map {_ " "} $class]
    set floor [dict get $floors $class]
    if {$slack < $floor} {
        puts [format "path slack: FAIL, %s paths at %.1f ps, under their floor of %s ps" $label $slack $floor]
        set failed 1
    } else {
        puts [format "path slack: PASS, %s paths meet with %.1f ps (floor %s ps)" $label $slack $floor]
    }
}
exit $failed
