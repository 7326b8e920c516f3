# Scan chain stitching
# Sourced inside a placement session after global placement, or run alone on a placed database.
set stitch_alone [expr {![info exists block]}]
if {$stitch_alone} {
    source [file join [file dirname [info script]] setup.tcl]
}
set db [ord::get_db]

# Cells of the chains and of the enable tree
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]


set band_height 1.08
set first_stage_pattern {(^|[./])first_stage($|[^A-Za-z0-9_])}

# Chain ports, one chain for each scan_in
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
    error "scan stitch: $chain_count scan_in ports and no matching scan_out ports"
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Centre of an instance or a port, in um
proc centre_of {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order cells from north to south in bands, alternating west-east and east-west
# Each item is {inst x y}; the first band runs from the end nearer start_x.
proc serpentine {items band start_x} {
    if {[llength $items] == 0} {
        return {}
    }
    set bands {}
    foreach item $items {
        set key [expr {int(floor([lindex $item 2] / $band))}]
        dict lappend bands $key $item
    }
    set x_min 1e9
    set x_max -1e9
    foreach item $items {
        set x_min [expr {min($x_min, [lindex $item 1])}]
        set x_max [expr {max($x_max, [lindex $item 1])}]
    }
    set eastward [expr {abs($start_x - $x_min) <= abs($start_x - $x_max)}]
    set ordered {}
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell at a point in um; the next legalization moves it onto a row
proc place_new {inst x y} {
    global dbu
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
}

# Collect the scan flops by clock domain
# Spare flops stay off the chains; an ECO that puts one to use stitches it in by hand.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [centre_of $inst] x y
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { error "scan stitch: [$inst getName] is clocked from '$port'" }
    }
}
set ring_count [llength $ring_flops]
set total [expr {[llength $core_flops] + $ring_count}]
puts "scan stitch: $total scan flops, $ring_count of them on ring_clk, $chain_count chains"

# Chain lengths within one flop of each other
set base_length [expr {$total / $chain_count}]
set longer_chains [expr {$total % $chain_count}]
if {$ring_count > $base_length} {
    error "scan stitch: $ring_count ring flops do not fit in chain 0 of $base_length"
}

# Slice the core flops by x, west to east
set core_flops [lsort -real -index 1 $core_flops]
set next 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$base_length + ($k < $longer_chains ? 1 : 0)}]
    if {$k == 0} {
        set length [expr {$length - $ring_count}]
    }
    set slice [lrange $core_flops $next [expr {$next + $length - 1}]]
    incr next $length
    set in_x [lindex [centre_of [$block findBTerm "scan_in\[$k\]"]] 0]
    dict set chains $k [serpentine $slice $band_height $in_x]
}

# Keep chain ends off the synchronizers' first stages
# A scan_out that reads a first stage would carry its metastable value to the chip.
dict for {k order} $chains {
    set last [expr {[llength $order] - 1}]
    set position $last
    while {$position >= 0 && [regexp $first_stage_pattern [[lindex $order $position 0] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan stitch: chain $k holds only synchronizer first stages"
    }
    if {$position != $last} {
        set item [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $item
        dict set chains $k $order
    }
}

# Ring flops head chain 0
set ring_order [serpentine $ring_flops $band_height [lindex [centre_of [$block findBTerm "scan_in\[0\]"]] 0]]

# Drive each chain head from its scan_in through a buffer
proc head_net {k} {
    global block port_buffer_master
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $net
    }
    lassign [centre_of $port] x y
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$k"]
    [$buffer findITerm A] connect $net
    set head [odb::dbNet_create $block "scan_head_$k"]
    [$buffer findITerm Y] connect $head
    place_new $buffer $x [expr {$y - 3.0}]
    return $head
}

# Move a flop's SI onto a net
proc link_scan_input {inst net} {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
}

# Stitch every chain and write its map
set map_lines {}
dict for {k order} $chains {
    set net [head_net $k]
    set position 0
    set cells $order
    if {$k == 0} {
        set cells [concat $ring_order $order]
    }
    foreach item $cells {
        set inst [lindex $item 0]
        link_scan_input $inst $net
        # Each SDFH stage inverts, so the first flop holds the inverse of the bit at scan_in.
        set polarity [expr {$position % 2 == 0 ? "inverted" : "true"}]
        lappend map_lines "$k $position [$inst getName] $polarity"
        set net [output_net [$inst findITerm QN] "scan_link_${k}_$position"]
        incr position

        # Lockup latch behind the last ring flop
        # It opens while ring_clk is low, so the first core flop of the chain sees new data half a
        # shift cycle after the ring edge, whatever the skew between the two trees.
        if {$k == 0 && $position == $ring_count && $ring_count > 0} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup]
            [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_q]
            [$latch findITerm Q] connect $net
            lassign [centre_of $inst] x y
            place_new $latch $x $y
            lappend map_lines "# chain 0 lockup latch scan_lockup after position [expr {$position - 1}]"
        }
    }

    # Drive scan_out from the last flop through a buffer
    set port [$block findBTerm "scan_out\[$k\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$k"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [centre_of $port] x y
    place_new $buffer $x [expr {$y + 3.0}]
    lappend map_lines "# chain $k length $position scan_out [expr {$position % 2 == 1 ? "inverted" : "true"}]"
    puts "scan stitch: chain $k, $position flops"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Buffer tree on scan_en
source [file join [file dirname [info script]] scan_enable.tcl]

# Write the chain map
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
    set map_file $::env(SCAN_CHAIN_MAP)
} else {
    set map_file [file join [file dirname $::env(STAGE_DB)] scan_chains.txt]
}
set channel [open $map_file w]
puts $channel "# chain position instance polarity"
puts $channel "# Polarity is that of the flop's QN against the bit that entered at scan_in."
puts $channel [join $map_lines "\n"]
close $channel
puts "scan stitch: chain map $map_file"

# Legalize and save when run alone
if {$stitch_alone} {
    detailed_placement
    global_connect
    check_placement -verbose
    write_db $::env(STAGE_DB)
    if {[info exists ::env(STAGE_DEF)]} {
        write_def $::env(STAGE_DEF)
    }
}
