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
# With a functional margin of 8 ps, sign-off read +7.7 ps at FF on a trial of release 1.4, under
# the release's goal of +8 ps, so the functional passes keep 9 ps.
set hold_margin [expr {$shift_pass ? 25 : 9}]

# Setup margin
# The sign-off extraction gives other parasitics than this flow's, and read a routed trial's
# worst setup 7.4 ps below the flow's own figure, so the routed repair aims 10 ps above zero.
set setup_margin 30

# Built tree and the routed design's wires as sign-off extracts them
# The router's own extraction reads 8.4% more capacitance over the block than sign-off's, and
# so repairs paths that meet and passes some that miss (*Extraction correlation of release 1.3*).
# Extraction in this session would also drop the router's patches from the database.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $::env(DESIGN_SPEF)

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

# Clock arrivals on the routed wires, balanced in the first pass alone
# A balance read under the shift constraints moves the functional arrivals without seeing
# functional setup, and a second balance after the first one's repair undid that repair in
# trials (+3.9 ps to -8.5 ps at SS), so the other passes leave the tree as it is.
set balance_clocks [expr {[info exists ::env(BALANCE_CLOCKS)] && $::env(BALANCE_CLOCKS) in {1 trim}}]

# Trim only a routed tree that needs it
# The trim is judged on estimated wires until this pass routes its changes. On a trial of release
# 1.4 the first pass left 42.3 ps of skew at SS once routed, and the trim, which read 42.6 ps,
# left 51.2 ps once routed. The taps are therefore aligned and the spread squeezed again only where
# the routed skew at SS, without derates, is over 45 ps. The drivers whose registers see a slow
# edge on the routed wires are sized in every balance pass: a trim pass that left them as well
# left 11 register clock pins over 50 ps of slew at TT on flow run F75, up to 72.1 ps.
set trim_limit 45.0
set align_tree 1
if {$balance_clocks && $::env(BALANCE_CLOCKS) eq "trim"} {
    unset_timing_derate
    set arrivals [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
        get_property $pin arrival_max_rise
    }]
    set routed_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$routed_skew <= $trim_limit} {
        set align_tree 0
        puts [format "eco: routed skew %.1f ps at SS, within %.0f ps, so the taps and drivers stay as routed" $routed_skew $trim_limit]
    } else {
        puts [format "eco: routed skew %.1f ps at SS, over %.0f ps, so the tree is trimmed" $routed_skew $trim_limit]
    }
}
if {$balance_clocks} {
    # The tree was balanced on estimated wires. Routed, release 1.1 (flow run F20) read the middles
    # of the eight taps' windows 29 ps apart at SS, and a few gated drivers 10 to 15 ps away from
    # the rest of their tap. Four steps follow: gated drivers whose registers see a slow edge are
    # sized up or split, the taps are aligned by chains of delay buffers of chosen sizes, then the
    # leaf buffers and the gated drivers at either end of the spread are sized. The
    # arrivals are taken without derates, which are margins on paths and not skew.
    set tap_delay_cell BUFx4_ASAP7_75t_L
    set leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set leaf_slew_limit 45.0
    set leaf_band 4.0
    set driver_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    set register_slew_limit 58.0
    unset_timing_derate

    # Centre of an instance, in um
    proc centre_of_inst {inst} {
        global dbu
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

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

    # Middle of a tap's window, with the outer half percent of its registers left out
    # The last two steps size the drivers of those few registers.
    proc trimmed_middle {pins} {
        set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
        set cut [expr {int([llength $arrivals] * 0.005)}]
        return [expr {([lindex $arrivals $cut] + [lindex $arrivals end-$cut]) / 2.0}]
    }

    # Worst slew at a driver's register clock pins
    proc load_slew {inst pin} {
        set worst 0.0
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
        return $worst
    }

    # Repeaters on long clock wires
    # The tree builder can leave a long wire between two tree cells: on flow run F33 a leaf buffer
    # of tap 7 stood 101 um from its driver and read 85 ps at its input at SS, against the
    # constraints' 80 ps. A tree cell whose input reads over 75 ps at SS gets a repeater halfway
    # along its wire. It comes after the build, so its registers come later than the rest of
    # their tap: on flow run F34, at 70 ps, three repeaters did so by about 15 ps. Bounding the
    # builder's wires at 90 um instead (flow run F37) took sign-off setup at SS from +1.4 to
    # -3.1 ps.
    set repeaters 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|clock_)} [$inst getName]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/A"]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 75.0} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre_of_inst [$driver getInst]] driver_x driver_y
        lassign [centre_of_inst $inst] load_x load_y
        set name "clock_repeater_$repeaters"
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
            -location [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]] \
            -buffer_name $name -net_name "${name}_net"
        incr repeaters
    }
    puts "eco: $repeaters repeaters on clock wires over 75 ps at SS"

    # Gated drivers whose registers see too slow an edge on the routed wires
    # The clock tree stage sized them on estimated wires. Such a driver is sized up, or at the
    # largest size gets a second buffer on the same gate for the far half of its registers, and
    # the gate becomes an ICGx8DC. With two buffers behind an ICGx2 the registers came 16 ps later
    # than before (flow run F18), and the ICGx8DC kept them where they were. 58 ps at SS on these
    # wires is about 45 ps at TT, where the register clock pins are held to 50 ps.
    set upsized 0
    set split 0
    foreach inst [$block getInsts] {
        if {![regexp {_drive\d*$} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set places {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        if {[load_slew $inst Y] <= $register_slew_limit} continue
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
        # A driver that the first pass split and the trim pass finds slow again takes another
        # buffer under a name of its own: flow run F45 stopped on the name of the first.
        set name "[$inst getName]_split"
        for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} {
            set name "[$inst getName]_split$copy"
        }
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
    puts "eco: $upsized gated clock drivers sized up and $split split in two, over $register_slew_limit ps at SS"

    # Shared gates whose part buffers see a slow edge
    # The clock tree stage sized these gates on estimated wires. On sign-off's parasitics of release
    # 1.3.1, 50 of the 218 gave their part buffers over 60 ps at SS, up to 73.8 ps, and the
    # registers behind such buffers come late. A gate is sized up one step at a time, up to ICGx5,
    # while the inputs of its part buffers read over 60 ps.
    set shared_upsized 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set parts 0
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[regexp {_drive\d*$} [[$iterm getInst] getName]]} {
                incr parts
            }
        }
        if {$parts < 2 || $parts != $loads} continue
        while {[load_slew $inst GCLK] > 60.0} {
            set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size >= [llength $gate_sizes] - 1} break
            $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$size + 1}]]]
            incr shared_upsized
        }
    }
    puts "eco: $shared_upsized sizes added to shared gates over 60 ps at their part buffers at SS"

    # Align the taps and squeeze the spread, except in a trim pass over a routed tree within the limit
    if {$align_tree} {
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
                dict set middles $index [trimmed_middle $pins]
            }
            puts "eco: tap middles [lmap {index middle} $middles {format %.1f $middle}] ps"
            return $middles
        }

        # Add a delay buffer ahead of a tap's buffer
        proc delay_tap {index {cell ""}} {
            global block dbu tap_buffers tap_delay_cell tap_delay_count
            if {$cell eq ""} {
                set cell $tap_delay_cell
            }
            dict incr tap_delay_count $index
            set name "clock_tap_delay_eco_${index}_[dict get $tap_delay_count $index]"
            set tap [dict get $tap_buffers $index]
            set box [$tap getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$tap getName]/A"] \
                -location $location -buffer_name $name -net_name "${name}_net"]
        }

        # Middle of every tap at every size of its tuned cell, with the cell's output slew
        # A tap without a tuned cell keeps its one figure.
        proc tap_size_table {} {
            global tap_buffers tap_pins tunables tunable_sizes
            set table {}
            set masters [lmap {index inst} $tunables {$inst getMaster}]
            foreach size $tunable_sizes {
                dict for {index inst} $tunables {
                    $inst swapMaster [[ord::get_db] findMaster $size]
                }
                dict for {index inst} $tunables {
                    set output [get_pins "[$inst getName]/Y"]
                    dict set table $index $size [list [trimmed_middle [dict get $tap_pins $index]] \
                        [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]]
                }
            }
            foreach {index inst} $tunables master $masters {
                $inst swapMaster $master
            }
            dict for {index pins} $tap_pins {
                if {![dict exists $tunables $index]} {
                    dict set table $index fixed [list [trimmed_middle $pins] 0.0]
                }
            }
            return $table
        }

        # Align the taps
        # A tap gets a chain of delay buffers ahead of its buffer, whose sizes give 17 to 26 ps
        # each at SS, so that two or more reach any delay from 34 ps on in steps of 1 to 3 ps. The
        # tap buffers and their nets, which reach hundreds of registers, are left as they are: a
        # resized tap buffer's net is routed again, and on flow run F25 that moved three taps 13 to
        # 35 ps from where the balance had put them. One buffer of every size is measured on every
        # tap, the chains are chosen for the target that the taps can all reach most closely, and
        # the last buffer of each chain is sized once more on the measured result. The second pass
        # sizes the last buffers again on its own routed wires.
        proc driver_of_tap {index} {
            global tap_buffers
            set driver [[[[dict get $tap_buffers $index] findITerm A] getNet] getFirstOutput]
            if {$driver ne "NULL" && [regexp {^clock_tap_delay} [[$driver getInst] getName]]} {
                return [$driver getInst]
            }
            return ""
        }
        proc correct_last {target} {
            global tunables
            set changes 0
            set table [tap_size_table]
            dict for {index inst} $tunables {
                set sizes [dict get $table $index]
                set choice [[$inst getMaster] getName]
                set choice_error [expr {abs([lindex [dict get $sizes $choice] 0] - $target)}]
                dict for {size figures} $sizes {
                    lassign $figures middle slew
                    if {abs($middle - $target) < $choice_error - 0.5} {
                        set choice $size
                        set choice_error [expr {abs($middle - $target)}]
                    }
                }
                if {[[$inst getMaster] getName] ne $choice} {
                    $inst swapMaster [[ord::get_db] findMaster $choice]
                    incr changes
                }
            }
            return $changes
        }
        set tunable_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
        set trim [expr {$::env(BALANCE_CLOCKS) eq "trim"}]
        set tap_delay_count {}
        set tap_changes 0
        set tunables {}
        if {[dict size $tap_buffers] > 1 && $trim} {
            dict for {index inst} $tap_buffers {
                if {[driver_of_tap $index] ne ""} {
                    dict set tunables $index [driver_of_tap $index]
                }
            }
            set middles [tap_middles]
            set target [tcl::mathfunc::max {*}[dict values $middles]]
            unset_dont_touch [lmap inst [dict values $tunables] {get_cells [$inst getName]}]
            set table [tap_size_table]
            set best_target $target
            set best_error 1e9
            for {set step -40} {$step <= 40} {incr step} {
                set candidate [expr {$target + 0.5 * $step}]
                set worst 0.0
                dict for {index sizes} $table {
                    set error 1e9
                    dict for {size figures} $sizes {
                        set error [expr {min($error, abs([lindex $figures 0] - $candidate))}]
                    }
                    set worst [expr {max($worst, $error)}]
                }
                if {$worst < $best_error - 0.1} {
                    set best_error $worst
                    set best_target $candidate
                }
            }
            puts [format "eco: tap trim target %.1f ps, expected within %.1f ps" $best_target $best_error]
            incr tap_changes [correct_last $best_target]
            set_dont_touch [lmap inst [dict values $tunables] {get_cells [$inst getName]}]
            tap_middles
        } elseif {[dict size $tap_buffers] > 1} {
            set bare [tap_middles]
            unset_dont_touch [lmap inst [dict values $tap_buffers] {get_cells [$inst getName]}]

            # One buffer on every tap, measured at every size
            dict for {index inst} $tap_buffers {
                delay_tap $index
                dict set tunables $index [driver_of_tap $index]
            }
            set table [tap_size_table]
            set delays {}
            dict for {index sizes} $table {
                dict for {size figures} $sizes {
                    dict set delays $index $size [expr {[lindex $figures 0] - [dict get $bare $index]}]
                }
            }

            # Sums of none to five buffers on each tap
            # A tap that needs no delay loses its probe buffer, so the target need not lie a whole
            # buffer after the latest tap. Each buffer adds to the insertion delay, and so to the
            # clock path that OCV derates on paths between taps.
            set sums {}
            dict for {index sizes} $delays {
                set combos [lmap size [dict keys $sizes] {list $size}]
                set all $combos
                for {set count 2} {$count <= 5} {incr count} {
                    set longer {}
                    foreach combo $combos {
                        set first [lsearch -exact $tunable_sizes [lindex $combo end]]
                        foreach size [lrange $tunable_sizes $first end] {
                            lappend longer [concat $combo [list $size]]
                        }
                    }
                    set combos $longer
                    lappend all {*}$combos
                }
                set list [list [list 0.0 {}]]
                foreach combo $all {
                    set sum 0.0
                    foreach size $combo {
                        set sum [expr {$sum + [dict get $sizes $size]}]
                    }
                    lappend list [list $sum $combo]
                }
                dict set sums $index $list
            }

            # Target that every tap reaches most closely, with the fewest buffers
            set start [tcl::mathfunc::max {*}[dict values $bare]]
            set best_error 1e9
            for {set step 0} {$step <= 80} {incr step} {
                set target [expr {$start + 0.5 * $step}]
                set worst 0.0
                set plan {}
                dict for {index list} $sums {
                    set need [expr {$target - [dict get $bare $index]}]
                    set choice {}
                    set choice_error 1e9
                    foreach item $list {
                        lassign $item sum combo
                        set error [expr {abs($sum - $need) + 0.2 * [llength $combo]}]
                        if {$error < $choice_error} {
                            set choice_error $error
                            set choice $combo
                        }
                    }
                    dict set plan $index $choice
                    set worst [expr {max($worst, $choice_error)}]
                }
                if {$worst < $best_error - 0.1} {
                    set best_error $worst
                    set best_target $target
                    set best_plan $plan
                }
            }
            puts [format "eco: tap target %.1f ps, expected within %.1f ps" $best_target $best_error]

            # Build the chains, then size each last buffer on the measured chains
            dict for {index combo} $best_plan {
                if {[llength $combo] == 0} {
                    set probe [dict get $tunables $index]
                    set input [[$probe findITerm A] getNet]
                    set output [[$probe findITerm Y] getNet]
                    set tap_input [[dict get $tap_buffers $index] findITerm A]
                    $tap_input disconnect
                    odb::dbInst_destroy $probe
                    odb::dbNet_destroy $output
                    $tap_input connect $input
                    dict unset tunables $index
                    continue
                }
                [dict get $tunables $index] swapMaster [[ord::get_db] findMaster [lindex $combo 0]]
                foreach size [lrange $combo 1 end] {
                    delay_tap $index $size
                }
                incr tap_changes [llength $combo]
                dict set tunables $index [driver_of_tap $index]
            }
            tap_middles
            incr tap_changes [correct_last $best_target]
            set chain_cells {}
            foreach inst [$block getInsts] {
                if {[regexp {^clock_tap_delay_eco_} [$inst getName]]} {
                    lappend chain_cells [$inst getName]
                }
            }
            set_dont_touch [concat $chain_cells [lmap inst [dict values $tap_buffers] {$inst getName}]]
            tap_middles
        }
        puts "eco: $tap_changes tap delay buffers added or sized"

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

        # Gated drivers of the core tree: the buffer behind a gate, or the gate where it drives its
        # registers itself
        set core_pins {}
        dict for {index pins} $tap_pins {
            foreach pin $pins {
                dict set core_pins [get_full_name $pin] 1
            }
        }
        set gated {}
        foreach inst [$block getInsts] {
            set output [$inst findITerm GCLK]
            if {$output eq "NULL"} {
                if {![regexp {_drive\d*(_split\d*)?$} [$inst getName]]} continue
                set output [$inst findITerm Y]
            }
            set net [$output getNet]
            if {$net eq "NULL"} continue
            set pins {}
            set direct 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [regexp {^BUF} [$master getName]]} {
                    set direct 0
                    break
                }
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            if {$direct && [llength $pins] > 0 && [dict exists $core_pins [get_full_name [lindex $pins 0]]]} {
                dict set gated $inst $pins
            }
        }

        # Shared gates, which drive one buffer for each part of their registers
        # Their wires to the part buffers run 20 to 40 um each way, and on sign-off's parasitics of
        # flow run F57 the buffers' inputs read up to 78 ps at SS behind gates left at ICGx2 by the
        # clock tree stage, which sized them on estimated wires. A part buffer whose input reads over
        # 70 ps may not be sized up, so on flow runs F54 and F57 the registers behind such a buffer set
        # the late end of the skew at SS (55.5 and 54.2 ps) and no step could move them. The gate is
        # therefore sized with the drivers, its window being all the registers of its parts, within
        # the sizes of the other gates: ICGx8DC, which the split gates take, asks 95 ps of setup at
        # its enable at SS, and on flow run F59 it took the stall register's path to a shared gate to
        # +6.8 ps.
        set shared_gates {}
        foreach inst [$block getInsts] {
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set parts 0
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                if {[regexp {_drive\d*$} [[$iterm getInst] getName]]} {
                    incr parts
                }
            }
            if {$parts < 2 || $parts != $loads} continue
            set pins [registers_below [$output getNet]]
            if {[llength $pins] > 0 && [dict exists $core_pins [get_full_name [lindex $pins 0]]]} {
                dict set gated $inst $pins
                dict set shared_gates $inst 1
            }
        }
        puts "eco: [dict size $shared_gates] shared gates sized with the gated drivers"

        proc windows_of {drivers} {
            set windows {}
            dict for {inst pins} $drivers {
                dict set windows $inst [window_of $pins]
            }
            return $windows
        }
        proc spread_of {windows} {
            return [expr {[tcl::mathfunc::max {*}[lmap {inst window} $windows {lindex $window 1}]] \
                - [tcl::mathfunc::min {*}[lmap {inst window} $windows {lindex $window 0}]]}]
        }

        # Squeeze the spread from both ends, keeping the best sizes seen
        # A driver of the earliest registers gets one size smaller, and one of the latest one size
        # larger, where its own registers then move inwards without passing the other end, and a
        # smaller size keeps its edge fast enough. Each move is timed on its own, because moving every
        # driver at the ends at once made the spread wider in trials (flow run F21, 35.4 to 37.2 ps).
        proc squeeze {drivers all name size_of limit_of} {
            set windows [windows_of $all]
            set spread_before [spread_of $windows]
            set best_spread $spread_before
            set best_sizes [lmap inst [dict keys $drivers] {list $inst [$inst getMaster]}]
            for {set round 0} {$round < 16} {incr round} {
                set low [tcl::mathfunc::min {*}[lmap {inst window} $windows {lindex $window 0}]]
                set high [tcl::mathfunc::max {*}[lmap {inst window} $windows {lindex $window 1}]]
                set moves 0
                dict for {inst pins} $drivers {
                    lassign [dict get $windows $inst] early late
                    set sizes [{*}$size_of $inst]
                    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
                    if {$size < 0} continue
                    if {$early < $low + $::leaf_band && $size > 0} {
                        set step -1
                    } elseif {$late > $high - $::leaf_band && $size < [llength $sizes] - 1} {
                        set step 1
                    } else {
                        continue
                    }
                    set old_master [$inst getMaster]
                    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + $step}]]]
                    lassign [window_of $pins] new_early new_late
                    if {$step < 0} {
                        set keep [expr {$new_early > $early && $new_late <= $high && [{*}$limit_of $inst]}]
                    } else {
                        set keep [expr {$new_late < $late && $new_early >= $low && [input_slew_ok $inst]}]
                    }
                    if {!$keep} {
                        $inst swapMaster $old_master
                        continue
                    }
                    incr moves
                }
                set windows [windows_of $all]
                set spread [spread_of $windows]
                puts [format "eco: %s, round %d, %d resized, spread %.1f ps" $name $round $moves $spread]
                if {$spread < $best_spread} {
                    set best_spread $spread
                    set best_sizes [lmap inst [dict keys $drivers] {list $inst [$inst getMaster]}]
                }
                if {$moves == 0} break
            }
            foreach item $best_sizes {
                lassign $item inst master
                if {[$inst getMaster] ne $master} {
                    $inst swapMaster $master
                }
            }
            puts [format "eco: %s, spread %.1f ps before, %.1f ps after" $name $spread_before \
                [spread_of [windows_of $all]]]
        }
        # A larger cell loads its driver's net more
        # On flow run F32 a leaf buffer at the end of a 101 um wire, sized up twice, read 97 ps at its
        # input at SS against the constraints' 80 ps, so a larger size is kept only where the slew at
        # its input stays within 70 ps at SS.
        proc input_slew_ok {inst} {
            set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
            set input [get_pins "[$inst getName]/$pin"]
            return [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall]) <= 70.0}]
        }
        proc leaf_size_list {inst} {
            return $::leaf_sizes
        }
        proc leaf_slew_ok {inst} {
            return [expr {[get_property [get_pins "[$inst getName]/Y"] slew_max_rise] <= $::leaf_slew_limit}]
        }
        proc driver_size_list {inst} {
            if {[$inst findITerm GCLK] ne "NULL"} {
                return $::gate_sizes
            }
            return $::driver_sizes
        }
        proc driver_slew_ok {inst} {
            set pin [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
            return [expr {[load_slew $inst $pin] <= $::register_slew_limit}]
        }
        squeeze $leaves $leaves "clock leaves" leaf_size_list leaf_slew_ok
        squeeze $gated [dict merge $leaves $gated] "gated drivers" driver_size_list driver_slew_ok

        set resized 0
        foreach inst [concat [dict keys $leaves] [dict keys $gated]] {
            set name [$inst getName]
            if {![dict exists $cells_before $name] || \
                [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
                incr resized
            }
        }
        set worst_slew 0.0
        dict for {inst pins} $gated {
            if {[dict exists $shared_gates $inst]} continue
            set pin [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
            set worst_slew [expr {max($worst_slew, [load_slew $inst $pin])}]
        }
        puts [format "eco: %d of %d clock leaves and gated drivers resized or added, worst gated register slew %.1f ps at SS" \
            $resized [expr {[dict size $leaves] + [dict size $gated]}] $worst_slew]
    }

    # Legalize the resized clock cells, and take back a new size where it sent a cell far
    # The balance times a size at the cell's old place. Where the rows there are full, the
    # legalizer moves the larger cell away: on flow run F26 a gated buffer in the load channel
    # went 33 um from its gate, and its 32 registers came 20 ps after all others. This runs ahead
    # of the repair, which then times the arrivals that the layout keeps.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst isDoNotTouch]} continue
        if {![regexp {^(clockgate|clkbuf|clock_)} $name]} continue
        lassign [dict get $cells_before $name] old_master old_location
        if {$old_master eq [[$inst getMaster] getName]} continue
        # A gate that now drives a split pair keeps its ICGx8DC wherever the legalizer put it. On
        # flow run F47, 30 such gates went back to ICGx2, and their registers came last, up to
        # 43 ps after the median at SS.
        if {[[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_L"} continue
        lassign $old_location old_x old_y
        lassign [$inst getLocation] x y
        if {abs($x - $old_x) + abs($y - $old_y) > 5 * $dbu} {
            $inst swapMaster [[ord::get_db] findMaster $old_master]
            $inst setLocation $old_x $old_y
            incr reverted
        }
    }
    if {$reverted > 0} {
        detailed_placement
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: $reverted resized clock cells that moved over 5 um taken back to their old size"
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

# Audit of the repair
source [file join [file dirname [info script]] repair_audit.tcl]
set repair_reach 1

# Slack as the repair starts
# The balance's changes are timed on estimated wires until the pass routes them again.
report_corners "ahead of the repair"

# Hold buffers that setup can no longer afford
# Hold repair at global routing pads paths against the clock arrivals and wires of that time.
# After routing and the later setup repair some of its buffers sit on the worst setup paths
# (F8: one ahead of the FIFO's stall register costs 38 ps at SS on the out_ready path, where
# sign-off read +1.0 ps, and hold there was 35 ps at FF with it). A hold buffer whose output
# misses the setup margin goes where, at each corner, the worst hold path through it keeps the
# hold margin and 4 ps without the buffer's own delay on that path. The delay is taken at the
# corner whose hold it spends: on a trial of release 1.4 a buffer ahead of the FIFO's occupancy
# register cost 28 ps of setup at SS for 12 ps of hold at FF, where the path kept 24.5 ps, and
# judging the slow corner's delay against the fast corner's slack kept it. The buffers are taken
# one at a time, worst setup first, and timed again after each, because hold buffers often stand
# in a row at one endpoint, where each alone seemed removable and together they were not: on flow
# run F28 three of them (90 ps) sat on the worst setup path, ahead of a lane's minimum register.
# Setup repair cannot remove them.
if {!$shift_pass} {
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} continue
        set slack [get_property [get_pins $name/Y] slack_max]
        if {$slack < $setup_margin} {
            lappend candidates [list $name $slack]
        }
    }
    set removed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        set name [lindex $candidate 0]
        set output [get_pins $name/Y]
        if {[get_property $output slack_max] >= $setup_margin} continue
        set keeps 1
        foreach corner {slow fast} {
            set path [find_timing_paths -through $output -path_delay min -corner $corner]
            if {$path eq ""} continue
            set arrivals {}
            foreach point [get_property $path points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
                set keeps 0
                break
            }
            set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
            if {[get_property $path slack] - $delay < $hold_margin + 4.0} {
                set keeps 0
                break
            }
        }
        if {$keeps} {
            remove_buffers $name
            incr removed
        }
    }
    puts "eco: $removed of [llength $candidates] hold buffers on setup-critical paths removed"
}

# Repair with the routed cells held in place
# Only new and resized cells move, so that the wires of the others stay sound. The tree's own
# cells are FIRM, which the legalizer leaves where they are, so a resized one is legalized with
# the others and made FIRM again after it. One that got narrower stays where it is: on flow run
# F23 the legalizer moved a resized tap buffer a row down, and its rerouted net took the tap's
# registers 9.5 ps later than the balance had left them.
set firm_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend firm_cells $inst
        if {[dict exists $cells_before $name]} {
            set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
            if {[[$inst getMaster] getWidth] > [$old_master getWidth]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
# As at global routing, each step changes only cells of the failing paths, the others are kept
# from it, and the first setup call leaves SLVT out.
repair_design
audit_record
audit_keep_met $setup_margin $hold_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
audit_release
audit_judge "eco, setup" $setup_margin $hold_margin
audit_record
audit_keep_met $setup_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
audit_release
audit_judge "eco, hold" $setup_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $firm_cells {
    $inst setPlacementStatus FIRM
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

# Route the touched nets, and again around what overflow the update left
# On flow run F60 the first routed pass's update left 4 gcell edges a track over capacity ahead of
# its detailed routing, and nothing reported it. As at global routing, more updates with nothing
# changed reroute the nets at the edges left over capacity, up to ten, and the count is printed
# for each pass.
proc eco_overflow_edges {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    set marked [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    set reported 0
    if {[file exists $::eco_congestion_report]} {
        set source [open $::eco_congestion_report]
        set reported [regexp -all -line {^violation type:} [read $source]]
        close $source
    }
    if {$marked != $reported} {
        error "eco: the congestion markers count $marked gcell edges over capacity and the report $reported"
    }
    return $reported
}
proc eco_clear_overflow {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete -force $::eco_congestion_report
}
set eco_congestion_report $report_dir/eco_congestion.rpt
grt::set_congestion_report_file $eco_congestion_report
eco_clear_overflow
global_route -end_incremental
puts "eco: update leaves [eco_overflow_edges] gcell edges over capacity"
for {set pass 1} {$pass <= 10 && [eco_overflow_edges] > 0} {incr pass} {
    eco_clear_overflow
    global_route -start_incremental
    global_route -end_incremental
    puts "eco: reroute pass $pass leaves [eco_overflow_edges] gcell edges over capacity"
}
puts "eco: global route overflow on [eco_overflow_edges] gcell edges"
set drc_report $report_dir/[file rootname [file tail $::env(STAGE_DB)]]_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# Route once more from these wires, which closes the few violations a single call can leave
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save
# The next stage times the result on sign-off's extraction of this DEF.
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
