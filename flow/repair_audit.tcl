# Repair audit
# audit_record before a repair keeps each cell's master, connections and worst slacks; audit_judge
# after it sorts every cell that the repair added, resized, pin-swapped or removed by the slack of
# its paths before the repair.
# A cell whose pins changed nets only because a buffer was added or removed beside it counts with
# that buffer; one whose pins were swapped counts itself.

# Audit file of the stage, started afresh
set audit_file [file join [file dirname $::env(STAGE_DB)] reports \
    repair_audit_[file rootname [file tail $::env(STAGE_DB)]].txt]
file mkdir [file dirname $audit_file]
file delete -force $audit_file

# Worst setup and hold slack through a cell, over all its pins
proc audit_cell_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

# Master and the net on each pin of every cell
proc audit_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $cells
}

proc audit_record {} {
    set ::audit_before [audit_cells]
    set ::audit_slacks {}
    foreach inst [get_cells *] {
        dict set ::audit_slacks [[sta::sta_to_db_inst $inst] getName] [audit_cell_slacks $inst]
    }
}

# Cells that the repair may change
# These are the cells of failing paths, with setup slack under the setup margin or hold slack under
# the hold limit, and the cells within repair_reach nets of up to 32 pins of them: a smaller side
# load or a larger driver of a failing path's net speeds that path up, and rebuilding a cone of
# logic takes its side inputs along.
proc audit_free_cells {setup_margin hold_limit} {
    set block [ord::get_db_block]
    set ::audit_free {}
    set front {}
    dict for {name slacks} $::audit_slacks {
        lassign $slacks setup hold
        if {$setup >= $setup_margin && $hold >= $hold_limit} continue
        dict set ::audit_free $name 1
        lappend front $name
    }
    set failing [llength $front]
    for {set step 0} {$step < $::repair_reach} {incr step} {
        set next {}
        foreach name $front {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set pins [$net getITerms]
                if {[llength $pins] > 32} continue
                foreach other $pins {
                    set other_name [[$other getInst] getName]
                    if {![dict exists $::audit_free $other_name]} {
                        dict set ::audit_free $other_name 1
                        lappend next $other_name
                    }
                }
            }
        }
        set front $next
    }
    puts "repair: $failing cells on failing paths, [dict size $::audit_free] cells free within $::repair_reach nets of them"
}

# Keep the cells of paths that meet both margins from the repair
# The router's repair also changes cells whose paths meet, where a change beside a failing path
# helps it (a smaller side load, swapped pins, a larger driver ahead of a shared net): on a trial
# of release 1.4's global routing stage, 236 such cells had up to 64 ps of setup slack. Such
# cells are held dont_touch during the repair and set free after it, so that only the cells of
# failing paths change. Cells that were dont_touch before, such as the spares, stay so.
proc audit_keep_met {setup_margin hold_margin} {
    set ::audit_kept {}
    audit_free_cells $setup_margin [expr {$hold_margin + 1.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {[dict exists $::audit_free [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend ::audit_kept $inst
    }
    # A net whose every cell is kept gets no buffer either: on a trial, 541 buffers went onto
    # such nets with the cells alone kept.
    set ::audit_kept_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set free 0
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                set free 1
                break
            }
        }
        if {$free} continue
        $net setDoNotTouch 1
        lappend ::audit_kept_nets $net
    }
    puts "repair: [llength $::audit_kept] cells and [llength $::audit_kept_nets] nets on paths that meet both margins held from the repair"
}

proc audit_release {} {
    foreach inst $::audit_kept {
        $inst setDoNotTouch 0
    }
    foreach net $::audit_kept_nets {
        $net setDoNotTouch 0
    }
    set ::audit_kept {}
    set ::audit_kept_nets {}
}

# Cells of the design before the repair that a new cell connects to
# A buffer that splits a net serves the net's driver and its loads, so both sides count, through
# any other new cells.
proc audit_old_neighbours {name} {
    set block [ord::get_db_block]
    set found {}
    set seen [dict create $name 1]
    set queue [list $name]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set inst [$block findInst $current]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $seen $other_name]} continue
                dict set seen $other_name 1
                if {[dict exists $::audit_slacks $other_name]} {
                    lappend found $other_name
                } else {
                    lappend queue $other_name
                }
            }
        }
    }
    return $found
}

# Sort the changes and write them down
# A change is on a failing path where the cell, or for a new cell one of the old cells beside it,
# had setup slack under the setup margin or hold slack under the hold margin before the repair,
# and beside one where the cell was free as a neighbour of such a path.
# The hold repair aims a little past its margin: on release 1.4's trials it padded ends that read
# up to 0.8 ps above it, so the hold margin counts with 1 ps more. Every change is written to the
# stage's audit file, and the project's repair check fails on one that met its margins.
proc audit_judge {stage setup_margin hold_margin} {
    set hold_limit [expr {$hold_margin + 1.0}]
    set after [audit_cells]
    set counts [dict create added 0 resized 0 swapped 0 removed 0]
    set changes {}
    set slvt 0
    dict for {name state} $after {
        lassign $state master pins
        if {![dict exists $::audit_before $name]} {
            set kind added
            set old_master ""
            set neighbours [audit_old_neighbours $name]
        } else {
            lassign [dict get $::audit_before $name] old_master old_pins
            if {$old_master ne $master} {
                set kind resized
            } elseif {$old_pins ne $pins && [lsort [dict values $old_pins]] eq [lsort [dict values $pins]]} {
                set kind swapped
            } else {
                continue
            }
            set neighbours [list $name]
        }
        if {[string match *_ASAP7_75t_SL $master] && ![string match *_ASAP7_75t_SL $old_master]} {
            incr slvt
        }
        dict incr counts $kind
        set setup 1e30
        set hold 1e30
        foreach neighbour $neighbours {
            if {![dict exists $::audit_slacks $neighbour]} continue
            lassign [dict get $::audit_slacks $neighbour] cell_setup cell_hold
            set setup [expr {min($setup, $cell_setup)}]
            set hold [expr {min($hold, $cell_hold)}]
        }
        set free 0
        foreach neighbour $neighbours {
            if {[dict exists $::audit_free $neighbour]} {
                set free 1
            }
        }
        lappend changes [list $name $kind $master $setup $hold $free]
    }
    dict for {name state} $::audit_before {
        if {[dict exists $after $name]} continue
        dict incr counts removed
        lassign [dict get $::audit_slacks $name] setup hold
        lappend changes [list $name removed [lindex $state 0] $setup $hold [dict exists $::audit_free $name]]
    }
    set stage_name [file rootname [file tail $::env(STAGE_DB)]]
    set out [open $::audit_file a]
    set beyond 0
    set beside 0
    foreach change $changes {
        lassign $change name kind master setup hold free
        if {$setup < $setup_margin || $hold < $hold_limit} {
            set verdict failing
        } elseif {$free} {
            set verdict beside
            incr beside
        } else {
            set verdict met
        }
        if {$verdict eq "met"} {
            incr beyond
            puts [format "%s: %s %s (%s) met its margins before, setup %.1f ps, hold %.1f ps" $stage $kind $name $master $setup $hold]
        }
        puts $out [format "%s %s %s %s %s %.1f %.1f %s" $stage_name [string map {" " _} $stage] $kind $name $master \
            [expr {min($setup, 99999.0)}] [expr {min($hold, 99999.0)}] $verdict]
    }
    puts $out [format "%s %s summary %d changes %d met margins %.1f %.1f" $stage_name [string map {" " _} $stage] \
        [llength $changes] $beyond $setup_margin $hold_limit]
    close $out
    puts [format "%s: repair added %d, resized %d, pin-swapped %d and removed %d cells, %d of them newly SLVT" $stage \
        [dict get $counts added] [dict get $counts resized] [dict get $counts swapped] [dict get $counts removed] $slvt]
    puts [format "%s: %d of %d changes beside failing paths, %d on paths that met a setup margin of %s ps and a hold margin of %.1f ps" \
        $stage $beside [llength $changes] $beyond $setup_margin $hold_limit]
}
