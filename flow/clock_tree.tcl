# Clock trees
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

# Layers and clock wire model
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Tree cells and limits
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set repeater_spacing 60.0
set tap_levels 3
set tree_skew 40
set tap_delay_cell BUFx4_ASAP7_75t_L
set tap_step 25.0
set gate_fanout 8
set gate_reach 40.0
set gate_buffer_cell BUFx6f_ASAP7_75t_L
set hold_margin 10

# Centre of an instance or a port, in um
proc centre_of {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffer of the trunk or the H-tree at a point, driven by a net; returns its output net
set trunk_cells {}
proc tree_buffer {name input x y} {
    global block dbu trunk_master trunk_cells
    set inst [odb::dbInst_create $block $trunk_master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $output
}

# Repeaters along a straight run; returns the net at its far end
proc tree_run {name input x0 y0 x1 y1} {
    global repeater_spacing
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set net [tree_buffer "${name}_$i" $net [expr {$x0 + $share * ($x1 - $x0)}] \
            [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    return $net
}

# Outline and the south strip
# The macro row fills the north of the core, so the H-tree runs along the middle of the strip of
# rows below it, where its buffers can stand.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set strip_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set tree_y [expr {0.27 * round(($core_y0 + $strip_top) / 2.0 / 0.27)}]
set tree_x [expr {($core_x0 + $core_x1) / 2.0}]
puts [format "clock tree: south strip %.2f to %.2f um, H-tree at y %.2f um" $core_y0 $strip_top $tree_y]

# Core clock sinks, behind any buffers that placement left on the port net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend sinks {*}[clock_sinks $output]
            odb::dbNet_destroy $output
            odb::dbInst_destroy $inst
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set core_sinks [clock_sinks $clock_net]
foreach iterm $core_sinks {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
puts "clock tree: [llength $core_sinks] sinks on clk"

# Trunk from the west pin into the west logic, down to the strip and east to the centre
lassign [centre_of $clock_port] pin_x pin_y
set corner_x [expr {$core_x0 + 6.0}]
set net [tree_buffer clock_trunk_0 $clock_net $corner_x $pin_y]
set net [tree_run clock_trunk_down $net $corner_x $pin_y $corner_x $tree_y]
set net [tree_buffer clock_trunk_turn $net $corner_x $tree_y]
set net [tree_run clock_trunk_east $net $corner_x $tree_y $tree_x $tree_y]
set root_net [tree_buffer clock_htree_root $net $tree_x $tree_y]

# H-tree along the long axis
# Each level halves the span; both branches of a node have the same run and the same repeaters,
# so that every tap is reached through equal wire and equal cells.
set nodes [list [list $tree_x $root_net]]
set span [expr {$core_x1 - $core_x0}]
for {set level 1} {$level <= $tap_levels} {incr level} {
    set offset [expr {$span / pow(2, $level + 1)}]
    set children {}
    foreach node $nodes {
        lassign $node x net
        foreach side {west east} sign {-1 1} {
            set child_x [expr {$x + $sign * $offset}]
            set name "clock_htree_${level}_[llength $children]"
            set far [tree_run ${name}_run $net $x $tree_y $child_x $tree_y]
            lappend children [list $child_x [tree_buffer $name $far $child_x $tree_y]]
        }
    }
    set nodes $children
}

# Tap columns
set tap_nets {}
set tap_width [expr {$span / [llength $nodes]}]
foreach node $nodes {
    lappend tap_nets [lindex $node 1]
}
proc column_of {inst} {
    global core_x0 tap_width tap_nets
    set x [lindex [centre_of $inst] 0]
    return [expr {min([llength $tap_nets] - 1, max(0, int(floor(($x - $core_x0) / $tap_width))))}]
}

# Split clock gates by tap column
# Synthesis gives one gate to each enable, and its registers may lie across the die. A copy of the
# gate in each column, on the same enables, keeps every gated net local to one tap.
set gate_copies 0
foreach iterm $core_sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set columns {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            dict lappend columns [column_of [$load getInst]] $load
        }
    }
    if {[dict size $columns] < 2} continue
    set keep [column_of $gate]
    if {![dict exists $columns $keep]} {
        set keep [lindex [dict keys $columns] 0]
    }
    dict for {column loads} $columns {
        if {$column == $keep} continue
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$column"]
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_column$column"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            $load disconnect
            $load connect $net
            lassign [centre_of [$load getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $copy setLocation [expr {int(round($sum_x / [llength $loads] * $dbu))}] \
            [expr {int(round($sum_y / [llength $loads] * $dbu))}]
        $copy setPlacementStatus PLACED
        lappend core_sinks [$copy findITerm CLK]
        incr gate_copies
    }
}
puts "clock tree: $gate_copies clock gate copies"

# Scan enable tree again, on the cells where they now stand
# Placement moved the flops after the stitching built the tree, and the gate copies add loads.
source [file join [file dirname [info script]] scan_enable.tcl]

# Hang each sink on the tap of its column
set tap_loads {}
foreach iterm $core_sinks {
    set column [column_of [$iterm getInst]]
    $iterm connect [lindex $tap_nets $column]
    dict incr tap_loads $column
}
dict for {column count} [lsort -stride 2 -integer $tap_loads] {
    puts "clock tree: tap $column at x [format %.1f [lindex $nodes $column 0]] um, $count sinks"
}

# Keep the hand-built cells
# Placement moves them onto rows; the builder and repair then leave them and their nets alone.
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Gated clocks of both domains
# Most gates drive a handful of nearby registers. The kit's ICGx1 alone gives them 60 to 120 ps of
# slew at typical, over the clock pin limit of 60 ps, so each such gate drives its registers
# through one buffer beside it. Wide or widespread gated nets, and those of the macros, whose
# clock pins take 25 fF, get a tree of their own from the builder.
set gated_nets {}
set gated_buffered 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set drives_macro 0
    set x_min 1e9
    set x_max -1e9
    set y_min 1e9
    set y_max -1e9
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
        lassign [centre_of [$iterm getInst]] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    if {$drives_macro || $loads > $gate_fanout || $x_max - $x_min + $y_max - $y_min > $gate_reach} {
        lappend gated_nets [$net getName]
    } else {
        lassign [centre_of $inst] x y
        set name "[$inst getName]_drive"
        insert_buffer -buffer_cell $gate_buffer_cell -net [$net getName] -location [list $x $y] \
            -buffer_name $name -net_name "${name}_net"
        incr gated_buffered
    }
}
puts "clock tree: [llength $gated_nets] gated clock nets get a tree, $gated_buffered a buffer behind the gate"

# Gated trees first, then the leaves from the taps and the ring clock
# The second build sees the delay behind each gate and balances the gated branches against the
# registers on the taps.
if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
        -max_skew $tree_skew
}
set ring_net [[$block findBTerm ring_clk] getNet]
set build_nets [concat [lmap net $tap_nets {$net getName}] [list [$ring_net getName]]]
clock_tree_synthesis -clk_nets $build_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew $tree_skew

# Registers below a clock net, through tree buffers and clock gates
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[registers_below [$output getNet]]
            }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Earliest and latest arrival at a tap's registers
proc tap_window {pins} {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Balance the taps
# The builder balances each tap's tree alone, and taps with more registers get deeper trees.
# Delay buffers ahead of the early taps' buffers bring the middle of every tap's window to the
# latest one.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement
set tap_pins {}
foreach net $tap_nets {
    lappend tap_pins [registers_below $net]
}
proc tap_middles {} {
    global tap_pins
    set middles {}
    foreach pins $tap_pins {
        lassign [tap_window $pins] early late
        lappend middles [expr {($early + $late) / 2.0}]
    }
    puts "clock tree: tap middles [lmap middle $middles {format %.1f $middle}] ps"
    return $middles
}
proc delay_tap {index} {
    global block trunk_cells delay_cells tap_delay_cell tap_nets tap_delays
    set tap_buffer [[[lindex $tap_nets $index] getFirstOutput] getInst]
    set name "clock_tap_delay_$delay_cells"
    set buffer [insert_buffer -buffer_cell $tap_delay_cell \
        -load_pins [get_pins "[$tap_buffer getName]/A"] -buffer_name $name -net_name "${name}_net"]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk_cells $inst
    dict lappend tap_delays $index $inst
    incr delay_cells
}

# Take the last delay buffer off a tap that came out late
proc undelay_tap {index} {
    global block trunk_cells delay_cells tap_delays
    set inst [lindex [dict get $tap_delays $index] end]
    dict set tap_delays $index [lrange [dict get $tap_delays $index] 0 end-1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    incr delay_cells -1
}

# Delay every tap to the latest one, then trim by the step as measured
set delay_cells 0
set tap_delays {}
set middles [tap_middles]
set reference [lsearch -exact $middles [tcl::mathfunc::max {*}$middles]]
set counts {}
foreach middle $middles {
    lappend counts [expr {int(round(([lindex $middles $reference] - $middle) / $tap_step))}]
}
set tap_indices [lsearch -all $middles *]
foreach index $tap_indices count $counts {
    for {set i 0} {$i < $count} {incr i} {
        delay_tap $index
    }
}
detailed_placement
estimate_parasitics -placement
set first_middles $middles
set middles [tap_middles]
set gained 0.0
set added 0
foreach before $first_middles after $middles count $counts {
    if {$count > 0} {
        set gained [expr {$gained + $after - $before}]
        incr added $count
    }
}
if {$added > 0} {
    set tap_step [expr {$gained / $added}]
}
puts [format "clock tree: %.1f ps a delay buffer" $tap_step]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach index $tap_indices middle $middles {
        set gap [expr {[lindex $middles $reference] - $middle}]
        if {$gap > 0.6 * $tap_step} {
            delay_tap $index
            incr changed
        } elseif {$gap < -0.6 * $tap_step && [dict exists $tap_delays $index] \
            && [llength [dict get $tap_delays $index]] > 0} {
            undelay_tap $index
            incr changed
        }
    }
    if {$changed == 0} break
    detailed_placement
    estimate_parasitics -placement
    set middles [tap_middles]
}
puts "clock tree: $delay_cells tap delay buffers"

# Ring clock latency to the core's
# In shift both clocks run in phase from the tester, and the paths between the domains, the
# lockup latch of chain 0 among them, are timed for hold. Delay buffers behind the ring_clk port
# bring the ring registers' arrival to the middle of the core's.
set ring_pins [registers_below [[$block findBTerm ring_clk] getNet]]
set core_middle [expr {[tcl::mathfunc::max {*}$middles] / 2.0 + [tcl::mathfunc::min {*}$middles] / 2.0}]
lassign [tap_window $ring_pins] early late
set ring_delays [expr {int(($core_middle - ($early + $late) / 2.0) / $tap_step + 0.25)}]
lassign [centre_of [$block findBTerm ring_clk]] ring_x ring_y
for {set i 0} {$i < $ring_delays} {incr i} {
    set name "clock_ring_delay_$i"
    set buffer [insert_buffer -buffer_cell $tap_delay_cell -net [[[$block findBTerm ring_clk] getNet] getName] \
        -location [list [expr {$ring_x + 4.0}] $ring_y] -buffer_name $name -net_name "${name}_net"]
    lappend trunk_cells [$block findInst [get_full_name $buffer]]
}
detailed_placement
estimate_parasitics -placement
lassign [tap_window $ring_pins] early late
puts [format "clock tree: %d ring delay buffers, ring registers at %.1f to %.1f ps, core middle %.1f ps" \
    $ring_delays $early $late $core_middle]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Timing with the built tree
# The constraints are read again so that the port delays take the registers' mean arrival.
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# Skew at both corners
foreach corner {slow fast} {
    puts "clock tree: skew at $corner"
    report_clock_skew -corner $corner -digits 1
}

# Repair setup, then hold with a margin at both corners
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# Results
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "clock tree: skew at $corner after repair"
    report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
