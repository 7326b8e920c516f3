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
set gate_group 32
set group_reach 100.0
set buffer_reach 60.0
set split_reach 80.0
set gate_fanout 16
set gate_reach 40.0
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_slew_aim 55.0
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

# Span of the loads on a net, in um, and their centre
proc load_extent {net} {
    set x_min 1e9
    set x_max -1e9
    set y_min 1e9
    set y_max -1e9
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return {0.0 0.0 0.0}
    }
    return [list [expr {$x_max - $x_min + $y_max - $y_min}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Net ahead of any buffers that repair put on an enable
proc enable_source {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    return [$net getName]
}

# Cut a set of register clock pins by place into groups that one gate can drive
proc split_loads {loads {reach ""}} {
    global gate_group group_reach
    if {$reach eq ""} {
        set reach $group_reach
    }
    set x_min 1e9
    set x_max -1e9
    set y_min 1e9
    set y_max -1e9
    set places {}
    foreach load $loads {
        lassign [centre_of [$load getInst]] x y
        lappend places [list $load $x $y]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set count [llength $loads]
    if {$count <= $gate_group && $x_max - $x_min + $y_max - $y_min <= $reach} {
        return [list $loads]
    }
    set groups [expr {max(2, int(ceil(double($count) / $gate_group)))}]
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
    set sorted [lmap place [lsort -real -index $axis $places] {lindex $place 0}]
    set first [expr {max(1, min($count - 1, int(round($count * floor($groups / 2.0) / $groups))))}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $reach] \
        [split_loads [lrange $sorted $first end] $reach]]
}

# Regroup the registers of each enable by place
# Synthesis cuts the registers of one enable into gates of at most 32 in netlist order, so the
# registers of one gate can lie far apart. The gates of one enable are equal, so their registers
# are cut again by place, into groups of at most 32 that span at most 100 um. Each group takes
# one of the gates, or a copy where there are more groups than gates, and spare gates go. Every
# gate costs a clock pin of 2.3 fF on the tap tree and a latch that runs every cycle, and a gate
# whose branch is faster than the rest gets a delay buffer ahead of it that runs every cycle too:
# groups of up to 60 um (flow run F38) took the gates from 891 to 1,540 and the tap trees from 407
# to 906 buffers, and the block from 104.6 to 112.7 mW. The slow edges of wide groups are met
# behind the gate instead, below.
set enables {}
foreach iterm $core_sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
    set drives_macro 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {$drives_macro} continue
    dict lappend enables [enable_source [[$gate findITerm ENA] getNet]] $gate
}
set gates_before 0
set gate_copies 0
set spare_gates {}
dict for {enable gates} $enables {
    incr gates_before [llength $gates]
    set loads {}
    foreach gate $gates {
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
    }
    set model [lindex $gates 0]
    set index 0
    foreach group [split_loads $loads] {
        if {$index < [llength $gates]} {
            set gate [lindex $gates $index]
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set gate [odb::dbInst_create $block [$model getMaster] "[$model getName]_part$index"]
            [$gate findITerm ENA] connect [[$model findITerm ENA] getNet]
            [$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
            set net [odb::dbNet_create $block "[[[$model findITerm GCLK] getNet] getName]_part$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            lappend core_sinks [$gate findITerm CLK]
            incr gate_copies
        }
        foreach load $group {
            if {[$load getNet] ne $net} {
                $load disconnect
                $load connect $net
            }
        }
        lassign [load_extent $net] reach x y
        $gate setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
        $gate setPlacementStatus PLACED
        incr index
    }
    lappend spare_gates {*}[lrange $gates $index end]
}
foreach gate $spare_gates {
    set net [[$gate findITerm GCLK] getNet]
    set core_sinks [lsearch -all -inline -not -exact $core_sinks [$gate findITerm CLK]]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
}
puts "clock tree: [dict size $enables] enables, $gates_before gates regrouped into [expr {$gates_before + $gate_copies - [llength $spare_gates]}] ($gate_copies copies, [llength $spare_gates] removed)"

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
# A gate with up to 16 registers close together drives them itself. A larger or wider group gets
# one buffer at its centre behind a small gate, because the gate's clock pin and latch run every
# cycle while the buffer runs only when the gate is open. A group that spans over 80 um gets one
# buffer for each part of it within 60 um, all behind its one gate: on flow run F20 every gated
# driver whose registers read over 50 ps of clock slew at TT spanned 78 to 98 um, however large
# its buffer. The few drivers that still read over 58 ps at SS on the routed wires are split by
# the routed passes. Cutting at 70 um instead (flow run F51) left the skew and setup worse. Each
# driver is sized to its load once the tree stands. The macros' gated nets, whose clock pins take
# 25 fF, get a tree of their own from the builder.
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gated_nets {}
set drivers {}
set buffered 0
set shared_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set drives_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    lassign [load_extent $net] reach x y
    if {$drives_macro || $loads > $gate_group} {
        lappend gated_nets [$net getName]
        continue
    }
    $inst swapMaster [$db findMaster [lindex $gate_sizes 0]]
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    set parts [list {}]
    if {$reach > $split_reach} {
        set parts [split_loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] $buffer_reach]
    }
    if {$loads <= $gate_fanout && $reach <= $gate_reach} {
        lappend drivers [list $inst GCLK $gate_sizes]
    } elseif {[llength $parts] == 1} {
        set name "[$inst getName]_drive"
        set buffer [insert_buffer -buffer_cell [lindex $buffer_sizes 0] -net [$net getName] \
            -location [list $x $y] -buffer_name $name -net_name "${name}_net"]
        lappend drivers [list [$block findInst [get_full_name $buffer]] Y $buffer_sizes]
        incr buffered
    } else {
        set index 0
        foreach part $parts {
            set pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $part {
                lassign [centre_of [$iterm getInst]] part_x part_y
                set sum_x [expr {$sum_x + $part_x}]
                set sum_y [expr {$sum_y + $part_y}]
            }
            set name "[$inst getName]_drive[expr {$index > 0 ? $index : ""}]"
            set buffer [insert_buffer -buffer_cell [lindex $buffer_sizes 0] -load_pins $pins \
                -location [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]] \
                -buffer_name $name -net_name "${name}_net"]
            lappend drivers [list [$block findInst [get_full_name $buffer]] Y $buffer_sizes]
            incr buffered
            incr index
        }
        lappend drivers [list $inst GCLK $gate_sizes]
        dict set shared_gates [$inst getName] [llength $parts]
    }
}
puts "clock tree: [dict size $shared_gates] gates drive [tcl::mathop::+ 0 {*}[dict values $shared_gates]] buffers, one for each part of their registers within $buffer_reach um"

detailed_placement

# Gates back beside their buffers
# The gate and its buffer start at the same point, and where the rows there are full the
# legalizer can take one of them far away. On flow run F26 a gate in the load channel landed
# 35 um from its buffer, and its 32 registers came 20 ps after all others. The gate goes back
# onto its buffer and is legalized again, so that the long wire, if any, lies ahead of the gate,
# where the tree builder balances it.
proc gate_distance {buffer} {
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    lassign [centre_of $gate] gate_x gate_y
    lassign [centre_of $buffer] buffer_x buffer_y
    return [list $gate [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]
}
set moved_gates 0
foreach driver $drivers {
    lassign $driver inst pin
    if {$pin ne "Y"} continue
    lassign [gate_distance $inst] gate distance
    if {[dict exists $shared_gates [$gate getName]]} continue
    if {$distance > 10.0} {
        $gate setLocation {*}[$inst getLocation]
        incr moved_gates
    }
}
if {$moved_gates > 0} {
    detailed_placement
}
set farthest 0.0
foreach driver $drivers {
    lassign $driver inst pin
    if {$pin eq "Y" && ![dict exists $shared_gates [[lindex [gate_distance $inst] 0] getName]]} {
        set farthest [expr {max($farthest, [lindex [gate_distance $inst] 1])}]
    }
}
puts [format "clock tree: %d gates moved back beside their buffers, farthest now %.1f um" $moved_gates $farthest]

# Worst slew on a driver's net, at its output and at every register it drives, in ps
proc driver_slew {inst pin} {
    set worst 0.0
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
}

puts "clock tree: $buffered gated nets with a buffer behind the gate"
puts "clock tree: [llength $gated_nets] gated clock nets get a tree"

# Size the gated drivers up until each meets the slew aim at its registers
# With ideal clocks the timer gives the clock network no slew of its own, so flow run F10, sized
# that way, kept most buffers at the smallest size, and 2,937 register clock pins read over the
# 60 ps at TT that sign-off allows. A clock of its own at every gate's clock pin, with the slew
# of a tap tree's leaf, times each gated net alone before the taps are built, so that the builder
# balances the taps with the final drivers. The aim is 55 ps at SS on estimated wires, as in
# release 1.1: an aim of 45 ps (flow run F38) sized the drivers up and cost power, and the routed
# passes size up or split the few drivers whose registers then read over 58 ps at SS.
set gate_pins {}
foreach driver $drivers {
    lassign $driver inst pin
    if {$pin ne "GCLK"} {
        set inst [[[$inst findITerm A] getNet] getFirstOutput]
        set inst [$inst getInst]
    }
    lappend gate_pins "[$inst getName]/CLK"
}
create_clock -name gate_sizing -period 727 [get_pins [lsort -unique $gate_pins]]
set_clock_transition 40 [get_clocks gate_sizing]
set_propagated_clock [get_clocks gate_sizing]
estimate_parasitics -placement
for {set round 0} {$round < [llength $buffer_sizes]} {incr round} {
    set resized 0
    foreach driver $drivers {
        lassign $driver inst pin sizes
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < [llength $sizes] - 1 && [driver_slew $inst $pin] > $gate_slew_aim} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    if {$resized == 0} break
    detailed_placement
    estimate_parasitics -placement
}
set sizes {}
set over_aim 0
foreach driver $drivers {
    lassign $driver inst pin
    if {[driver_slew $inst $pin] > $gate_slew_aim} {
        incr over_aim
    }
    dict incr sizes [[$inst getMaster] getName]
}
puts "clock tree: drivers of gated nets: $sizes; $over_aim over the slew aim"
delete_clock [get_clocks gate_sizing]
read_sdc $::env(DESIGN_SDC)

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

set over_aim 0
foreach driver $drivers {
    lassign $driver inst pin
    if {[driver_slew $inst $pin] > $gate_slew_aim} {
        incr over_aim
    }
}
puts "clock tree: $over_aim gated drivers over the slew aim on the built tree"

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

# Keep the spare flops now that their clock pins hang on the taps
# The builder stops at a kept flop, so they were left free until here.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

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
