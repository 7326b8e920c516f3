# SLVT cells by path class, and setup with them at LVT
# Environment: as flow/timing_setup.tcl, with DESIGN_SDC, CLASS_TABLE, and
# optionally SWAP_DIR, SWAP_TABLE, SWAP_SETS, SWAP_SPLIT (sets also swapped class by class),
# SWAP_RECOVER (setup targets in ps, or keepN) and SWAP_RECOVER_SET.
source [file join [file dirname [info script]] .. flow timing_setup.tcl]

# Read the constraints as sign-off does, on the built tree
set ::clock_tree_built 1
read_constraints [list source $::env(DESIGN_SDC)]
puts "slvt swap: worst setup [format %.2f [worst_slack -max]] ps at $corner"

# Take the path classes of the path check (scripts/path_slack.tcl)
set broadcast_registers [get_cells {u_control.g_broadcast*copy_* u_control.g_radius*copy*}]
set lane_inputs [get_pins {g_lane*/D}]
set stall_register [get_cells {u_skid_fifo.stall_register*}]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"]
set endpoints [concat [all_registers -data_pins] $gate_enables]
set macros [get_cells -filter "ref_name=~fakeram*" *]
set argmax_inputs {}
foreach pin [all_registers -data_pins] {
    if {[string match {u_argmax_tree.*} [get_full_name $pin]]} {
        lappend argmax_inputs $pin
    }
}
set class_paths [list \
    broadcast [list $broadcast_registers $lane_inputs] \
    stall [list $stall_register $endpoints] \
    "macro read" [list $macros $endpoints] \
    argmax [list [all_registers -cells] $argmax_inputs] \
    "input ports" [list [all_inputs] $endpoints] \
    "output ports" [list [all_registers -cells] [all_outputs]]]

# Measure the worst slack of the block and of each class, in ps
proc class_figures {} {
    set figures [list setup [worst_slack -max]]
    foreach {label ends} $::class_paths {
        lassign $ends from to
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
        lappend figures $label [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    return $figures
}

# Mark each instance with the worst path through it
# A class's paths are its worst path to each of its endpoints, and the last set is the worst path
# to every endpoint of the block, which gives the class "other" where no class path passes.
proc mark_paths {label paths} {
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set instance [get_full_name [$pin instance]]
            if {![info exists ::marked($instance)] || $slack < [lindex $::marked($instance) 1]} {
                set ::marked($instance) [list $label $slack $start $end]
            }
        }
    }
}
array set marked {}
foreach {label ends} $class_paths {
    lassign $ends from to
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "slvt swap: $label, [llength $paths] endpoint paths"
    mark_paths $label $paths
}
array set class_marks [array get marked]
array unset marked
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "slvt swap: every endpoint, [llength $paths] paths"
mark_paths other $paths
foreach instance [array names marked] {
    if {![info exists class_marks($instance)] || [lindex $marked($instance) 1] < [lindex $class_marks($instance) 1]} {
        set class_marks($instance) $marked($instance)
    }
}

# Follow the worst path through each SLVT cell that no class path passes
# Forward, the load with the least slack on each net; backward, the input with the least slack of
# each cell. Paths through one load of a net pass its driver, so the walk keeps to the worst path.
set sequential {}
foreach instance [concat [all_registers -cells] $macros [get_cells -filter "ref_name=~ICG*" *]] {
    dict set sequential [get_full_name $instance] 1
}
proc least_slack {pins} {
    set best ""
    set best_slack 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    return $best
}
proc walk_path {instance} {
    set output [least_slack [get_pins -of_objects $instance -filter "direction==output"]]
    if {$output eq ""} {
        return ""
    }
    set slack [get_property $output slack_max]
    if {abs($slack) > 1e20} {
        return ""
    }
    set end ""
    set pin $output
    for {set step 0} {$step < 400 && $end eq ""} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set load [least_slack [get_pins -quiet -of_objects $net -filter "direction==input"]]
        set port [least_slack [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {$port ne "" && ($load eq "" || [get_property $port slack_max] <= [get_property $load slack_max])} {
            set end [get_full_name $port]
        } elseif {$load eq ""} {
            break
        } elseif {[dict exists $::sequential [get_full_name [$load instance]]]} {
            set end [get_full_name $load]
        } else {
            set pin [least_slack [get_pins -of_objects [$load instance] -filter "direction==output"]]
            if {$pin eq ""} break
        }
    }
    set start ""
    set cell $instance
    for {set step 0} {$step < 400 && $start eq ""} {incr step} {
        set input [least_slack [get_pins -of_objects $cell -filter "direction==input"]]
        if {$input eq ""} break
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} break
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$port ne ""} {
            set start [get_full_name [lindex $port 0]]
        } elseif {$driver eq ""} {
            break
        } elseif {[dict exists $::sequential [get_full_name [[lindex $driver 0] instance]]]} {
            set start [get_full_name [lindex $driver 0]]
        } else {
            set cell [[lindex $driver 0] instance]
        }
    }
    if {$start eq "" || $end eq ""} {
        return ""
    }
    return [list $slack $start $end]
}
proc path_class {start end} {
    set start_cell [lindex [split $start /] 0]
    set end_pin [get_pins -quiet $end]
    if {[dict exists $::broadcast_names $start_cell] && [dict exists $::lane_input_names $end]} {
        return broadcast
    } elseif {[dict exists $::stall_names $start_cell]} {
        return stall
    } elseif {[dict exists $::macro_names $start_cell]} {
        return "macro read"
    } elseif {[string match {u_argmax_tree.*} $end] && $end_pin ne ""} {
        return argmax
    } elseif {[llength [get_ports -quiet $start]] && [get_property [get_ports $start] direction] eq "input"} {
        return "input ports"
    } elseif {$end_pin eq "" && [llength [get_ports -quiet $end]]} {
        return "output ports"
    }
    return other
}
foreach {variable objects} [list broadcast_names $broadcast_registers lane_input_names $lane_inputs \
        stall_names $stall_register macro_names $macros] {
    set $variable {}
    foreach object $objects {
        dict set $variable [get_full_name $object] 1
    }
}
set walked 0
set unplaced 0
foreach instance [get_cells -filter "ref_name=~*_ASAP7_75t_SL" *] {
    set name [get_full_name $instance]
    if {[info exists class_marks($name)]} continue
    if {[catch {walk_path $instance} path]} {
        puts "slvt swap: FAIL, walk from $name: $path"
        exit 1
    }
    if {$path eq ""} {
        incr unplaced
        continue
    }
    lassign $path slack start end
    set class_marks($name) [list [path_class $start $end] $slack $start $end walked]
    incr walked
}
puts "slvt swap: $walked SLVT cells placed by their worst path alone, $unplaced on no timed path"

# Write the class table
set out [open $::env(CLASS_TABLE) w]
puts $out "instance\tmaster\tclass\tslack_ps\tpin_slack_ps\tstartpoint\tendpoint\tfound"
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set output [least_slack [get_pins -of_objects $instance -filter "direction==output"]]
    set pin_slack [expr {$output eq "" ? "" : [get_property $output slack_max]}]
    set pin_slack [expr {$pin_slack eq "" || abs($pin_slack) > 1e20 ? "-" : [format %.2f $pin_slack]}]
    if {[info exists class_marks($name)]} {
        lassign $class_marks($name) label slack start end found
        set found [expr {$found eq "" ? "endpoint paths" : $found}]
        puts $out [join [list $name $master $label [format %.2f $slack] $pin_slack $start $end $found] \t]
    } else {
        puts $out [join [list $name $master "no timed path" - $pin_slack - - -] \t]
    }
}
close $out
puts "slvt swap: class table $::env(CLASS_TABLE)"

if {(![info exists ::env(SWAP_SETS)] || $::env(SWAP_SETS) eq "") && (![info exists ::env(SWAP_RECOVER)] || $::env(SWAP_RECOVER) eq "")} {
    exit 0
}

# Swap a list of cells to their LVT masters of the same footprint, or back
proc swap_cells {names from to} {
    set count 0
    foreach name $names {
        set instance [get_cells $name]
        set master [get_property $instance ref_name]
        if {![string match *_ASAP7_75t_$from $master]} continue
        set target [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
        set cell [get_lib_cells */$target]
        if {[llength $cell] != 1} {
            puts "slvt swap: FAIL, no single master $target for $name"
            exit 1
        }
        replace_cell $instance $cell
        incr count
    }
    return $count
}
proc read_list {path} {
    set source [open $path]
    set names [lsearch -all -inline -not [split [read $source] "\n"] {}]
    close $source
    return $names
}

# Time each set at LVT, whole and by class, then restore it
set table [open $::env(SWAP_TABLE) w]
puts $table "set\tsubset\tcells\tsetup\tbroadcast\tstall\tmacro read\targmax\tinput ports\toutput ports\thold"
proc write_row {set subset count} {
    set row [list $set $subset $count]
    foreach {label slack} [class_figures] {
        if {$slack eq "-"} {
            lappend row -
        } else {
            lappend row [format %.2f $slack]
        }
    }
    lappend row [format %.2f [worst_slack -min]]
    puts $::table [join $row \t]
    flush $::table
    puts "slvt swap: [join $row { }]"
}
write_row baseline - 0
foreach set [expr {[info exists ::env(SWAP_SETS)] ? $::env(SWAP_SETS) : ""}] {
    set names [read_list [file join $::env(SWAP_DIR) swap_$set.txt]]
    set count [swap_cells $names SL L]
    write_row $set all $count
    swap_cells $names L SL
    if {![info exists ::env(SWAP_SPLIT)] || $set ni $::env(SWAP_SPLIT)} continue
    set by_class {}
    foreach name $names {
        set label [expr {[info exists class_marks($name)] ? [lindex $class_marks($name) 0] : "no timed path"}]
        dict lappend by_class $label $name
    }
    dict for {label members} $by_class {
        set count [swap_cells $members SL L]
        write_row $set $label $count
        swap_cells $members L SL
    }
}

# Recover LVT down to a setup target
# Every cell of SWAP_RECOVER_SET goes to LVT, then each cell with a pin under the target goes back
# to SLVT, until no path is under it. A path under the target has every cell under it, so each
# round puts back all the swapped cells of such paths; the rest keep LVT. A register is judged at
# its data pins too, because its setup time at LVT belongs to the paths that end there. A target
# keepN holds each cell's worst path at its slack as built or N ps, whichever is less, so that
# the classes keep their figures.
proc least_pin_slack {name} {
    set pin [least_slack [get_pins -of_objects [get_cells $name]]]
    return [expr {$pin eq "" ? 1e30 : [get_property $pin slack_max]}]
}
if {[info exists ::env(SWAP_RECOVER)] && $::env(SWAP_RECOVER) ne ""} {
    set names [read_list [file join $::env(SWAP_DIR) swap_$::env(SWAP_RECOVER_SET).txt]]
    set built {}
    foreach name $names {
        dict set built $name [least_pin_slack $name]
    }
    foreach target $::env(SWAP_RECOVER) {
        swap_cells $names SL L
        set kept $names
        for {set round 1} {$round <= 20} {incr round} {
            set back {}
            set still {}
            foreach name $kept {
                set floor [expr {[string match keep* $target] ? min([dict get $built $name], [string range $target 4 end]) : $target}]
                if {[least_pin_slack $name] < $floor} {
                    lappend back $name
                } else {
                    lappend still $name
                }
            }
            puts "slvt swap: target $target, round $round, [llength $back] cells back to SLVT, [llength $still] at LVT"
            if {[llength $back] == 0} break
            swap_cells $back L SL
            set kept $still
        }
        if {[llength $back] > 0} {
            puts "slvt swap: FAIL, target $target not reached in 20 rounds"
            exit 1
        }
        set out [open [file join [file dirname $::env(SWAP_TABLE)] recover_$target.txt] w]
        puts $out [join $kept "\n"]
        close $out
        write_row recover_$target all [llength $kept]
        swap_cells $kept L SL
    }
}

write_row restored - 0
close $table
