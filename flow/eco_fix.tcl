# Repair on the routed design
source [file join [file dirname [info script]] setup.tcl]
set report_dir [file join [file dirname $::env(STAGE_DB)] reports]
file mkdir $report_dir
set shift_pass [expr {[info exists ::env(SHIFT_PASS)] && $::env(SHIFT_PASS) eq "1"}]

# Hold margin
# Sign-off read flow run F10's worst hold at FF 2.1 ps below the flow's own figure of 5.4 ps. The
# shift pass keeps more, because the functional passes after it move the taps of the core tree:
# on flow run F12 a path from the ring to the core left the shift pass at +16.3 ps at FF and
# sign-off read it at -1.9 ps. Its paths run at the shift period, so buffers cost them nothing.
set hold_margin [expr {$shift_pass ? 25 : 8}]

# Setup margin
# The sign-off extraction gives other parasitics than this flow's, and read a routed trial's
# worst setup 7.4 ps below the flow's own figure, so the routed repair aims 10 ps above zero.
set setup_margin 10

# Built tree and the routed design's extracted wires
# Extraction in this session would drop the router's patches from the database, so the wires
# come from the file that the routing stage extracted.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef [file rootname $::env(DESIGN_DB)].spef

# Slack at both corners
proc report_corners {when} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_corners before

# Cells and connections as routed
proc layout_state {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

lassign [layout_state] cells_before nets_before
remove_fillers
global_route -start_incremental

# Clock arrivals on the routed wires, balanced in the first functional pass alone
# A balance read under the shift constraints moves the functional arrivals without seeing
# functional setup, and a second balance after the first one's repair undid that repair in
# trials (+3.9 ps to -8.5 ps at SS), so the other passes leave the tree as it is.
set balance_clocks [expr {[info exists ::env(BALANCE_CLOCKS)] && $::env(BALANCE_CLOCKS) eq "1"}]
if {$balance_clocks} {
    # The tree was balanced on estimated wires. Routed, the spread within one leaf buffer's registers
    # is a few ps, but the taps and the leaves differ by tens of ps, so both are evened out here:
    # first the taps, by delay buffers ahead of their buffers, then the leaves, by their size. The
    # arrivals are taken without derates, which are margins on paths and not skew.
    set tap_delay_cell BUFx4_ASAP7_75t_L
    set tap_step 26.0
    set leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set leaf_slew_limit 45.0
    set leaf_band 4.0
    unset_timing_derate

    # Register clock pins below a clock net, through buffers and clock gates
    proc registers_below {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
            }
            if {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} {
                    lappend pins {*}[registers_below [$output getNet]]
                }
            } else {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        return $pins
    }

    # Earliest and latest arrival at a set of pins
    proc window_of {pins} {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    # Taps of the H-tree: the buffers of its last level, found by name
    set tap_buffers {}
    set tap_level 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_htree_(\d+)_(\d+)$} [$inst getName] -> level index]} {
            if {$level > $tap_level} {
                set tap_level $level
                set tap_buffers {}
            }
            if {$level == $tap_level} {
                dict set tap_buffers $index $inst
            }
        }
    }
    set tap_pins {}
    dict for {index inst} $tap_buffers {
        dict set tap_pins $index [registers_below [[$inst findITerm Y] getNet]]
    }
    proc tap_middles {} {
        global tap_pins
        set middles {}
        dict for {index pins} $tap_pins {
            lassign [window_of $pins] early late
            dict set middles $index [expr {($early + $late) / 2.0}]
        }
        puts "eco: tap middles [lmap {index middle} $middles {format %.1f $middle}] ps"
        return $middles
    }

    # Add a delay buffer ahead of a tap's buffer
    proc delay_tap {index} {
        global block dbu tap_buffers tap_delay_cell
        set name "clock_tap_delay_eco_$index"
        set tap [dict get $tap_buffers $index]
        set box [$tap getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        unset_dont_touch [get_cells [$tap getName]]
        set buffer [insert_buffer -buffer_cell $tap_delay_cell -load_pins [get_pins "[$tap getName]/A"] \
            -location $location -buffer_name $name -net_name "${name}_net"]
        set_dont_touch [list $buffer [get_cells [$tap getName]]]
    }

    # Bring every tap's middle within three quarters of a delay step of the latest one
    # A second pass of this stage finds the taps even and adds little or nothing.
    set tap_changes 0
    if {[dict size $tap_buffers] > 1} {
        set middles [tap_middles]
        set target [tcl::mathfunc::max {*}[dict values $middles]]
        dict for {index middle} $middles {
            set count [expr {int(($target - $middle) / $tap_step + 0.25)}]
            for {set i 0} {$i < $count} {incr i} {
                delay_tap $index
                incr tap_changes
            }
        }
        tap_middles
    }
    puts "eco: $tap_changes tap delay buffers added"

    # Leaf buffers of the core tree: the lowest buffers below the taps
    set leaves {}
    proc collect_leaves {net} {
        global leaves
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            set deeper 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set deeper 1
                }
            }
            if {$deeper} {
                collect_leaves $output
            } else {
                set pins [registers_below $output]
                if {[llength $pins] > 0} {
                    dict set leaves $inst $pins
                }
            }
        }
    }
    dict for {index inst} $tap_buffers {
        collect_leaves [[$inst findITerm Y] getNet]
    }
    proc leaf_windows {} {
        global leaves
        set windows {}
        dict for {inst pins} $leaves {
            dict set windows $inst [window_of $pins]
        }
        return $windows
    }
    proc spread_of {windows} {
        return [expr {[tcl::mathfunc::max {*}[lmap {inst window} $windows {lindex $window 1}]] \
            - [tcl::mathfunc::min {*}[lmap {inst window} $windows {lindex $window 0}]]}]
    }

    # Squeeze the spread from both ends, keeping the best sizes seen
    # The earliest leaves get one size smaller and the latest one size larger in each round.
    set windows [leaf_windows]
    set spread_before [spread_of $windows]
    set best_spread $spread_before
    set best_sizes [lmap {inst window} $windows {list $inst [$inst getMaster]}]
    for {set round 0} {$round < 16} {incr round} {
        set low [tcl::mathfunc::min {*}[lmap {inst window} $windows {lindex $window 0}]]
        set high [tcl::mathfunc::max {*}[lmap {inst window} $windows {lindex $window 1}]]
        set moves 0
        dict for {inst window} $windows {
            lassign $window early late
            set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
            if {$size < 0} continue
            if {$early < $low + $leaf_band && $size > 0} {
                set step -1
            } elseif {$late > $high - $leaf_band && $size < [llength $leaf_sizes] - 1} {
                set step 1
            } else {
                continue
            }
            set old_master [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + $step}]]]
            if {$step < 0 && [get_property [get_pins "[$inst getName]/Y"] slew_max_rise] > $leaf_slew_limit} {
                $inst swapMaster $old_master
                continue
            }
            incr moves
        }
        set windows [leaf_windows]
        set spread [spread_of $windows]
        puts [format "eco: clock leaves, round %d, %d resized, spread %.1f ps" $round $moves $spread]
        if {$spread < $best_spread} {
            set best_spread $spread
            set best_sizes [lmap {inst window} $windows {list $inst [$inst getMaster]}]
        }
        if {$moves == 0} break
    }
    set resized 0
    foreach item $best_sizes {
        lassign $item inst master
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
    foreach item $best_sizes {
        lassign $item inst master
        if {[dict get $cells_before [$inst getName]] ne [list [$master getName] [$inst getLocation]]} {
            incr resized
        }
    }
    set spread [spread_of [leaf_windows]]
    puts [format "eco: %d of %d core clock leaves resized, leaf spread %.1f ps before, %.1f ps after" \
        $resized [dict size $leaves] $spread_before $spread]

    # Gated drivers whose registers see too slow an edge on the routed wires
    # The clock tree stage sized them on estimated wires. On flow run F14 one BUFx16f at the
    # centre of a wide group left five register clock pins over the 60 ps at TT that sign-off
    # allows (61.3 ps at worst, 71.5 ps at SS on these wires). Such a driver is sized up, or at
    # the largest size gets a second buffer on the same gate for the far half of its registers,
    # and the gate becomes an ICGx8DC. With two buffers behind an ICGx2 the registers came 16 ps
    # later than before and the skew at SS rose to 71.4 ps, and behind an ICGx5 to 59.9 ps; the
    # ICGx8DC gave 54.4 ps, as without the split. 68 ps at SS here is about 58 ps at TT.
    set driver_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
        BUFx16f_ASAP7_75t_L}
    set driver_slew_limit 68.0
    set upsized 0
    set split 0
    foreach inst [$block getInsts] {
        if {![regexp {_drive\d*$} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set worst 0.0
        set places {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set box [[$iterm getInst] getBBox]
            lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        if {$worst <= $driver_slew_limit} continue
        set size [lsearch -exact $driver_sizes [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $driver_sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $driver_sizes [expr {$size + 1}]]]
            incr upsized
            continue
        }
        set xs [lmap place $places {lindex $place 1}]
        set ys [lmap place $places {lindex $place 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set far [lrange [lsort -real -index $axis $places] [expr {[llength $places] / 2}] end]
        set gate [[[$inst findITerm A] getNet] getFirstOutput]
        [$gate getInst] swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
        set name "[$inst getName]_split"
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        [$buffer findITerm A] connect [[$inst findITerm A] getNet]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach place $far {
            lassign $place iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {int(round($sum_x / [llength $far]))}] \
            [expr {int(round($sum_y / [llength $far]))}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "eco: $upsized gated clock drivers sized up and $split split in two, over $driver_slew_limit ps at SS"
}

# Derates back for the repair
read_sdc $::env(DESIGN_SDC)

# Hold between the clocks and from the reset pins alone in the shift pass
# Paths between registers of one clock and from and to the other ports had their hold repair
# under the functional constraints, and buffers on them here would cost functional setup (the
# out_ready and out_data paths first). The reset pins reach the synchronizers' first stages
# untimed in functional mode. Their input delays are on their own clock, so register pairs are
# excluded, not whole clocks.
if {$shift_pass} {
    set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock clk]
    set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock ring_clk]
    set other_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {rst_n ring_rst_n}} {
            lappend other_inputs $port
        }
    }
    set_false_path -hold -from $other_inputs
    set_false_path -hold -to [all_outputs]
}

# Repair settings of the layout tool
source $::env(ROUTED_REPAIR_HOOKS)

# Hold buffers that setup can no longer afford
# Hold repair at global routing pads paths against the clock arrivals and wires of that time.
# After routing and the later setup repair some of its buffers sit on the worst setup paths
# (F8: one ahead of the FIFO's stall register costs 38 ps at SS on the out_ready path, where
# sign-off read +1.0 ps, and hold there was 35 ps at FF with it). A hold buffer whose output
# misses the setup margin goes, where the hold slack through it, less its own delay at the
# slow corner (the larger), still keeps twice the hold margin. Setup repair cannot remove them.
if {!$shift_pass} {
    set surplus {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} continue
        set output [get_pins $name/Y]
        set input [get_pins $name/A]
        if {[get_property $output slack_max] >= $setup_margin} continue
        set delay 0.0
        foreach edge {rise fall} {
            set through [expr {[get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge]}]
            set delay [expr {max($delay, $through)}]
        }
        if {[get_property $output slack_min] - $delay >= 2 * $hold_margin} {
            lappend surplus $name
        }
    }
    puts "eco: [llength $surplus] hold buffers on setup-critical paths removed"
    if {[llength $surplus] > 0} {
        remove_buffers {*}$surplus
    }
}

# Repair with the routed cells held in place
# Only new and resized cells move, so that the wires of the others stay sound.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every net whose pins changed or moved
lassign [layout_state] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set moved $name 1
    }
}
set touched 0
dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: [dict size $moved] cells new, resized or moved; $touched nets routed again"

# Decap, in the last pass alone, since each pass starts by removing the fill
if {[info exists ::env(DECAP_PASS)] && $::env(DECAP_PASS) eq "1"} {
    source [file join [file dirname [info script]] decap.tcl]
}

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# Route once more from these wires, which closes the few violations a single call can leave
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save, then time the result on newly extracted wires
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_DB)].spef
read_spef [file rootname $::env(STAGE_DB)].spef
report_corners after
