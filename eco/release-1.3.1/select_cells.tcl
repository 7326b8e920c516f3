# Cells of ECO 1
# Environment: as flow/timing_setup.tcl, with DESIGN_SDC, CANDIDATES (a list of instances, or
# "every" for each SLVT cell outside the clock network and DONT_TOUCH, a list of the cells held
# dont_touch), SELECTION (the list written), SELECTION_FLOOR_PS and SELECTION_TOLERANCE_PS.
source [file join [file dirname [info script]] .. flow timing_setup.tcl]

set ::clock_tree_built 1
read_constraints [list source $::env(DESIGN_SDC)]
set floor_limit $::env(SELECTION_FLOOR_PS)
set tolerance $::env(SELECTION_TOLERANCE_PS)
puts [format "select: %s, %s corner, setup %.2f ps, hold %.2f ps" [file tail $::env(DESIGN_SDC)] $corner \
    [worst_slack -max] [worst_slack -min]]

# Worst slack through a cell, over all its pins
proc cell_slack {instance} {
    set worst 1e30
    foreach pin [get_pins -of_objects $instance] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20 && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells that carry a clock, which stay as built
proc on_clock_network {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
        if {[llength [get_property $pin clocks]] > 0} {
            return 1
        }
    }
    return 0
}

# Read a list of instances
proc read_list {path} {
    set source [open $path]
    set names [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^(#|$)}]
    close $source
    return $names
}

# Read the candidates, or find every SLVT cell that is no register, is off the clock network and
# is not held dont_touch
# A register's clock pin loads the tree, and the port budgets count from the registers' mean
# clock arrival, so registers keep their masters. The port buffers are held dont_touch at their
# pins and keep theirs too.
if {$::env(CANDIDATES) eq "every"} {
    set held {}
    foreach name [read_list $::env(DONT_TOUCH)] {
        dict set held $name 1
    }
    set registers {}
    foreach instance [all_registers -cells] {
        dict set registers [get_full_name $instance] 1
    }
    set names {}
    set clock_cells 0
    set held_cells 0
    set register_cells 0
    foreach instance [get_cells -filter "ref_name=~*_ASAP7_75t_SL" *] {
        set name [get_full_name $instance]
        if {[dict exists $registers $name]} {
            incr register_cells
        } elseif {[on_clock_network $instance]} {
            incr clock_cells
        } elseif {[dict exists $held $name]} {
            incr held_cells
        } else {
            lappend names $name
        }
    }
    puts "select: [llength $names] SLVT cells, besides $register_cells registers,\
        $clock_cells on the clock network and $held_cells held dont_touch"
} else {
    set names [read_list $::env(CANDIDATES)]
    puts "select: [llength $names] candidates from [file tail $::env(CANDIDATES)]"
}

# Swap cells to the master of the same footprint in another threshold voltage
proc swap_cells {names from to} {
    foreach name $names {
        set instance [get_cells $name]
        set master [get_property $instance ref_name]
        if {![string match *_ASAP7_75t_$from $master]} {
            puts "select: FAIL, $name is $master, not a _$from master"
            exit 1
        }
        set target [get_lib_cells */[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]]
        if {[llength $target] != 1} {
            puts "select: FAIL, no single $to master for $name ($master)"
            exit 1
        }
        replace_cell $instance $target
    }
}

# Floors as built: the slack through each timed cell, or the limit where that is less
set floors {}
set timed {}
foreach instance [get_cells *] {
    set slack [cell_slack $instance]
    if {$slack < 1e20} {
        dict set floors [get_full_name $instance] [expr {min($slack, $floor_limit)}]
    }
}
foreach name $names {
    if {![dict exists $floors $name]} {
        dict set floors $name $floor_limit
    }
}
puts "select: [dict size $floors] timed cells"

# Swapped cells that load a net of the worst path through a cell, or a clock net of its ends
# A swapped register changes the load on its clock net, and so the clock arrival of its
# neighbours on that net.
proc path_loads {instance kept_set} {
    set nets {}
    set paths [find_timing_paths -through [get_pins -of_objects $instance] -path_delay max -group_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            lappend nets {*}[get_nets -quiet -of_objects [get_property $point pin]]
        }
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[$end is_top_level_port]} continue
            foreach pin [get_pins -of_objects [$end instance] -filter "direction==input"] {
                if {[llength [get_property $pin clocks]] > 0} {
                    lappend nets {*}[get_nets -quiet -of_objects $pin]
                }
            }
        }
    }
    set found {}
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set name [get_full_name [$load instance]]
            if {[dict exists $kept_set $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Every candidate to LVT, then cells under their floors back to SLVT, round by round
# A round puts back a third of the swapped cells under their floors (every third by name), so that
# a path that needs only some of its cells back keeps the others at LVT. A swapped cell also
# slows the driver of its inputs, so a cell that no swap touches can lose slack too. Once every
# swapped cell holds its floor, each such cell that lost more than the tolerance gets back the
# swapped cells that load a net of its worst path.
set share 3
swap_cells $names SL L
set kept [lsort $names]
set unmended {}
for {set round 1} {$round <= 60} {incr round} {
    set kept_set {}
    foreach name $kept {
        dict set kept_set $name 1
    }
    set under {}
    foreach name $kept {
        if {[cell_slack [get_cells $name]] < [dict get $floors $name]} {
            lappend under $name
        }
    }
    set back {}
    set others 0
    set unmended {}
    if {[llength $under] > 0} {
        for {set index 0} {$index < [llength $under]} {incr index $share} {
            lappend back [lindex $under $index]
        }
    } else {
        dict for {name floor} $floors {
            if {[dict exists $kept_set $name]} continue
            if {[cell_slack [get_cells $name]] >= $floor - $tolerance} continue
            incr others
            set loads [path_loads [get_cells $name] $kept_set]
            if {[llength $loads] == 0} {
                lappend unmended $name
            }
            lappend back {*}$loads
        }
    }
    set back [lsort -unique $back]
    set still {}
    foreach name $kept {
        if {[lsearch -sorted -exact $back $name] < 0} {
            lappend still $name
        }
    }
    puts "select: round $round, [llength $under] swapped and $others other cells under their floors,\
        [llength $back] back to SLVT, [llength $still] at LVT"
    if {[llength $back] == 0} break
    swap_cells $back L SL
    set kept $still
}
if {[llength $back] > 0} {
    puts "select: FAIL, cells still under their floors after 60 rounds"
    exit 1
}
# Read the constraints again and check every floor once more
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# choose as they are read, and sign-off chooses it on the changed design.
read_constraints [list source $::env(DESIGN_SDC)]
set late {}
dict for {name floor} $floors {
    if {$name in $unmended} continue
    set slack [cell_slack [get_cells $name]]
    if {$slack < $floor - ([lsearch -sorted -exact $kept $name] < 0 ? $tolerance : 0)} {
        lappend late $name
    }
}
if {[llength $late] > 0} {
    puts "select: FAIL, [llength $late] cells under their floors with the constraints read again, such as [lindex $late 0]"
    exit 1
}
puts "select: every floor holds with the constraints read again"

foreach name $unmended {
    puts [format "select: %s stays %.2f ps under its floor, with no swapped load on its worst path" $name \
        [expr {[dict get $floors $name] - [cell_slack [get_cells $name]]}]]
}

# Results with the kept cells at LVT
puts [format "select: %d cells at LVT, setup %.2f ps, hold %.2f ps" [llength $kept] [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set out [open $::env(SELECTION) w]
puts $out [join [lsort $kept] "\n"]
close $out
puts "select: list in $::env(SELECTION)"
