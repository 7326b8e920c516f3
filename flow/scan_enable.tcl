# Scan enable buffer tree
# Sourced by the stitching and again by the clock tree stage, once the cells stand where they stay.
set tree_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set tree_fanout 12

# Upper levels drive long wires, so they get a stronger cell and fewer loads
set trunk_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_fanout 4

# Centre of an instance or a port, in um
proc enable_centre {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place a new cell at a point in um; the next legalization moves it onto a row
proc enable_place {inst x y} {
    global dbu
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
}

# Sinks of scan_en
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]

# Free the tree of an earlier build
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 0
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# Take down buffers and inverters that earlier repair put on the net, keeping their loads as sinks
proc enable_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set parity [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
                lappend sinks {*}[enable_sinks $output $parity]
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } elseif {$inverted} {
            error "scan enable: [$inst getName] reads scan_en inverted"
        } else {
            lassign [enable_centre $inst] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}
set sinks [enable_sinks $enable_net 0]
foreach item $sinks {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $enable_net
    }
}
set sink_count [llength $sinks]

# Split the sinks into groups
# Sinks are split at the median of their longer extent until a group fits one buffer; each level
# then drives the buffers below it, up to a root buffer beside the port.
proc split_groups {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    # Split in proportion to the groups on each side, so that groups come out nearly full
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
        [split_groups [lrange $sorted $cut end] $fanout]]
}

set level 0
set buffer_count 0
set level_fanout $tree_fanout
set level_master $tree_buffer_master
while {[llength $sinks] > $level_fanout} {
    set parents {}
    set group_index 0
    foreach group [split_groups $sinks $level_fanout] {
        set name "scan_enable_tree_${level}_$group_index"
        set buffer [odb::dbInst_create $block $level_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        enable_place $buffer $x $y
        lappend parents [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffer_count
    }
    set sinks $parents
    incr level
    set level_fanout $trunk_fanout
    set level_master $trunk_buffer_master
}
set root [odb::dbInst_create $block $trunk_buffer_master scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root_net
}
lassign [enable_centre $enable_port] x y
enable_place $root [expr {$x + 3.0}] $y
incr buffer_count

# Keep the tree's buffers at their size
# Both modes hold scan_en by case analysis, so repair sees no slew on the tree and shrank its
# buffers, while sign-off's slew check reads the tree too (358 ps at SS on flow run F10). The
# nets stay free, because the long upper nets need the buffers that repair puts on them (458 ps
# at SS on flow run F12 with the nets held as well). The next build of the tree frees them again.
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "scan enable: scan_en drives $sink_count pins through $buffer_count buffers in [expr {$level + 1}] levels"
