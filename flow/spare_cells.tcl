# Spare cells
# Sourced inside the placement session after the timing-driven global placement; the legalization
# that follows puts the clusters onto rows with the rest.

# Kit of one cluster: kind, cell, count, and the inputs tied high
# Each input is tied to the value that does not control the gate it enters first, so that a gate
# with one input taken over by an ECO still passes that input: high into an AND or NAND term, low
# into an OR, NOR or XOR term and on a single-input cell. The flop's D, SI and SE are tied low.
set spare_kit {
    inv    INVx2_ASAP7_75t_R   6 {}
    buf    BUFx4_ASAP7_75t_R   2 {}
    nand2  NAND2x1_ASAP7_75t_R 4 {A B}
    nor2   NOR2x1_ASAP7_75t_R  4 {}
    and2   AND2x2_ASAP7_75t_R  2 {A B}
    or2    OR2x2_ASAP7_75t_R   2 {}
    aoi21  AOI21x1_ASAP7_75t_R 2 {A1 A2}
    oai21  OAI21x1_ASAP7_75t_R 2 {B}
    aoi22  AOI22x1_ASAP7_75t_R 2 {A1 A2 B1 B2}
    xor2   XOR2x1_ASAP7_75t_R  2 {}
    xnor2  XNOR2x1_ASAP7_75t_R 2 {}
    flop   SDFHx1_ASAP7_75t_R  4 {}
}
set spare_tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set spare_tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set spare_tie_loads 16

# Reach and search grid, in um
# Clusters are chosen to reach every register within 45 um, 5 um inside the rule's 50 um, which
# leaves room for the moves of legalization, the clock tree and repair. Registers are counted in
# bins of 2 um by eight rows, and cluster centres are tried every 4 um along every eighth row.
set spare_reach 45.0
set spare_bin_width 2.0
set spare_band_rows 8
set spare_step 4.0
set spare_half_width 3.0

# Pin channels
# A row piece narrower than 16 um lies in one of the pin channels (X pins, load, A and list pins),
# whose rows the banks' pins and the port buffers need. The X-pin and load channels are 84 um deep
# and the list channel is narrow for its upper 42 um, so their upper registers can lie beyond the
# reach of every cluster outside them. A cluster stands in a pin channel only for registers that
# the clusters outside the channels leave, and never within eight rows of a port buffer, so that
# the north end of a channel stays free for the buffers of the pins above it. A cluster outside
# the channels is added for channel registers only where it reaches at least 50 of them.
set spare_channel_width 16.0
set spare_buffer_rows 8
set spare_channel_gain 50

# Rows, as pieces between the macros
set spare_core_area [$block getCoreArea]
set spare_core_y0 [expr {[$spare_core_area yMin] / double($dbu)}]
set spare_core_y1 [expr {[$spare_core_area yMax] / double($dbu)}]
set spare_row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset spare_pieces
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $spare_core_y0) / $spare_row_height))}]
    lappend spare_pieces($index) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# Width of the row piece under a point, 0 where there is none
proc spare_piece_width {x y} {
    global spare_pieces spare_core_y0 spare_row_height
    set index [expr {int(floor(($y - $spare_core_y0) / $spare_row_height))}]
    if {![info exists spare_pieces($index)]} {
        return 0.0
    }
    foreach piece $spare_pieces($index) {
        lassign $piece x0 x1
        if {$x >= $x0 && $x < $x1} {
            return [expr {$x1 - $x0}]
        }
    }
    return 0.0
}

# Count the function's registers in bins, all of them and those outside the pin channels
# Global placement leaves a few registers over a macro. Legalization moves them into the nearest
# channel, so they are counted with the channels'.
array unset spare_bins
array unset spare_bins_main
set spare_register_count 0
set spare_channel_count 0
set spare_off_rows 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key "[expr {int(floor($x / $spare_bin_width))}],[expr {int(floor(($y - $spare_core_y0) / ($spare_band_rows * $spare_row_height)))}]"
    set width [spare_piece_width $x $y]
    if {$width == 0} {
        incr spare_off_rows
    } elseif {$width < $spare_channel_width} {
        incr spare_channel_count
    } else {
        incr spare_bins_main($key)
    }
    incr spare_bins($key)
    incr spare_register_count
}
puts "spare cells: $spare_register_count registers, $spare_channel_count of them in pin channels,\
    $spare_off_rows off the rows until legalization"

# Rows that hold a port buffer, with the x of each; port buffers are the only FIRM cells here
array unset spare_buffer_at
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $spare_core_y0) / $spare_row_height))}]
    lappend spare_buffer_at($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Candidate centres on every eighth row, outside and inside the pin channels
# A cluster's six rows run from three below its centre row to two above it. A channel candidate
# is skipped where a port buffer stands within eight rows of them.
set spare_band [expr {$spare_band_rows * $spare_row_height}]
set spare_candidates {}
set spare_buffer_skipped 0
foreach index [lsort -integer [array names spare_pieces]] {
    if {$index % $spare_band_rows != $spare_band_rows / 2} continue
    set y [expr {$spare_core_y0 + ($index + 0.5) * $spare_row_height}]
    foreach piece $spare_pieces($index) {
        lassign $piece x0 x1
        set channel [expr {$x1 - $x0 < $spare_channel_width}]
        set near_buffer 0
        for {set row [expr {$index - 3 - $spare_buffer_rows}]} {$channel && $row <= $index + 2 + $spare_buffer_rows} {incr row} {
            if {![info exists spare_buffer_at($row)]} continue
            foreach buffer_x $spare_buffer_at($row) {
                if {$buffer_x >= $x0 && $buffer_x < $x1} {
                    set near_buffer 1
                }
            }
        }
        if {$near_buffer} {
            incr spare_buffer_skipped
            continue
        }
        for {set i [expr {int(ceil(($x0 + $spare_half_width) / $spare_step - 0.5))}]} \
            {($i + 0.5) * $spare_step <= $x1 - $spare_half_width} {incr i} {
            lappend spare_candidates [list [expr {($i + 0.5) * $spare_step}] $y $channel]
        }
    }
}

# Bins within reach of a point, as keys
proc spare_bins_near {x y} {
    global spare_reach spare_bin_width spare_band spare_core_y0
    set keys {}
    set row_low [expr {int(floor(($y - $spare_reach - $spare_core_y0) / $spare_band))}]
    set row_high [expr {int(floor(($y + $spare_reach - $spare_core_y0) / $spare_band))}]
    for {set j $row_low} {$j <= $row_high} {incr j} {
        set left [expr {$spare_reach - abs($spare_core_y0 + ($j + 0.5) * $spare_band - $y)}]
        if {$left < 0} continue
        set column_low [expr {int(ceil(($x - $left) / $spare_bin_width - 0.5))}]
        set column_high [expr {int(floor(($x + $left) / $spare_bin_width - 0.5))}]
        for {set i $column_low} {$i <= $column_high} {incr i} {
            lappend keys "$i,$j"
        }
    }
    return $keys
}

# Registers that each candidate reaches, all of them and those outside the channels
array unset spare_gain
array unset spare_gain_main
array unset spare_candidate_at
set index 0
foreach candidate $spare_candidates {
    lassign $candidate x y
    set gain 0
    set gain_main 0
    foreach key [spare_bins_near $x $y] {
        if {[info exists spare_bins($key)]} {
            incr gain $spare_bins($key)
        }
        if {[info exists spare_bins_main($key)]} {
            incr gain_main $spare_bins_main($key)
        }
    }
    set spare_gain($index) $gain
    set spare_gain_main($index) $gain_main
    set spare_candidate_at([expr {int(floor($x / $spare_step))}],[expr {int(floor(($y - $spare_core_y0) / $spare_band))}]) $index
    incr index
}
puts "spare cells: [llength $spare_candidates] candidate centres, [llength [lsearch -all -index 2 $spare_candidates 1]]\
    of them in pin channels; $spare_buffer_skipped channel row pieces skipped beside port buffers"

# Take a candidate: its bins are covered, and every candidate that reached them gains less
array unset spare_covered
proc spare_take {index} {
    global spare_candidates spare_covered spare_bins spare_bins_main spare_gain spare_gain_main \
        spare_candidate_at spare_step spare_band spare_core_y0 spare_bin_width spare_reach
    lassign [lindex $spare_candidates $index] x y
    foreach key [spare_bins_near $x $y] {
        if {[info exists spare_covered($key)] || ![info exists spare_bins($key)]} continue
        set count $spare_bins($key)
        set main [expr {[info exists spare_bins_main($key)] ? $spare_bins_main($key) : 0}]
        set spare_covered($key) 1
        lassign [split $key ,] i j
        set bin_x [expr {($i + 0.5) * $spare_bin_width}]
        set bin_y [expr {$spare_core_y0 + ($j + 0.5) * $spare_band}]
        set band_low [expr {int(floor(($bin_y - $spare_reach - $spare_core_y0) / $spare_band))}]
        set band_high [expr {int(floor(($bin_y + $spare_reach - $spare_core_y0) / $spare_band))}]
        set column_low [expr {int(floor(($bin_x - $spare_reach) / $spare_step))}]
        set column_high [expr {int(floor(($bin_x + $spare_reach) / $spare_step))}]
        for {set band $band_low} {$band <= $band_high} {incr band} {
            for {set column $column_low} {$column <= $column_high} {incr column} {
                if {![info exists spare_candidate_at($column,$band)]} continue
                set other $spare_candidate_at($column,$band)
                lassign [lindex $spare_candidates $other] other_x other_y
                if {abs($other_x - $bin_x) + abs($other_y - $bin_y) > $spare_reach} continue
                incr spare_gain($other) [expr {-$count}]
                incr spare_gain_main($other) [expr {-$main}]
            }
        }
    }
}

# Best candidate in or out of the channels by one of the gains; ties go to the first, the lowest
# The channel gain is the gain in registers inside the channels alone.
proc spare_best {channel gain_name} {
    global spare_candidates spare_gain spare_gain_main
    set best -1
    set best_gain 0
    foreach index [lsort -integer [array names spare_gain]] {
        if {[lindex $spare_candidates $index 2] != $channel} continue
        switch $gain_name {
            main {set gain $spare_gain_main($index)}
            channel {set gain [expr {$spare_gain($index) - $spare_gain_main($index)}]}
            default {set gain $spare_gain($index)}
        }
        if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
        }
    }
    return [list $best $best_gain]
}

# Cover the registers outside the channels, then the channels' from outside where a cluster pays
# These are release 1.3.1's clusters, kept where they stood, because every cluster moves the
# legalized cells and the clock tree around it: a cover that chose its clusters afresh (22 to 24
# of them, sixteen at release 1.3.1's places) left the routed tree 52 to 71 ps wide at SS on
# trials of release 1.4, against 44 ps with release 1.3.1's clusters.
set spare_chosen {}
while {1} {
    lassign [spare_best 0 main] index gain
    if {$index < 0} break
    lappend spare_chosen $index
    spare_take $index
}
while {1} {
    lassign [spare_best 0 channel] index gain
    if {$index < 0 || $gain < $spare_channel_gain} break
    lappend spare_chosen $index
    spare_take $index
}

# Drop clusters whose registers all lie within reach of another
# The greedy choice can leave an early cluster covered by later ones.
array unset spare_cover_count
array unset spare_bins_of
proc spare_count_cover {index} {
    global spare_candidates spare_bins spare_bins_of spare_cover_count
    lassign [lindex $spare_candidates $index] x y
    set spare_bins_of($index) {}
    foreach key [spare_bins_near $x $y] {
        if {[info exists spare_bins($key)]} {
            lappend spare_bins_of($index) $key
            incr spare_cover_count($key)
        }
    }
}
foreach index $spare_chosen {
    spare_count_cover $index
}
set spare_dropped 0
foreach index [lreverse $spare_chosen] {
    set needed 0
    foreach key $spare_bins_of($index) {
        if {$spare_cover_count($key) < 2} {
            set needed 1
            break
        }
    }
    if {$needed} continue
    foreach key $spare_bins_of($index) {
        incr spare_cover_count($key) -1
    }
    set spare_chosen [lsearch -all -inline -not -exact $spare_chosen $index]
    incr spare_dropped
}

# Reach the channels' registers that are left from inside the channels
# These clusters are added to the others and named after them.
set spare_added {}
while {1} {
    lassign [spare_best 1 all] index gain
    if {$index < 0} break
    lappend spare_added $index
    spare_take $index
    spare_count_cover $index
}

# Registers left beyond reach
set spare_left 0
foreach key [array names spare_bins] {
    if {![info exists spare_cover_count($key)] || $spare_cover_count($key) == 0} {
        incr spare_left $spare_bins($key)
    }
}
puts "spare cells: [expr {[llength $spare_chosen] + [llength $spare_added]}] clusters, [llength $spare_added] of them in pin channels\
    ($spare_dropped dropped as covered by others); $spare_left registers beyond $spare_reach um"

# Centres west to east, those in the channels last
set spare_centres [concat [lsort -real -index 0 [lmap index $spare_chosen {lindex $spare_candidates $index}]] \
    [lsort -real -index 0 [lmap index $spare_added {lindex $spare_candidates $index}]]]

# Snap a point in um to the site grid and the rows, inside the core
proc spare_place {inst x y} {
    global dbu spare_core_y0 spare_core_y1 spare_row_height spare_site_width
    set y [expr {min(max($y, $spare_core_y0), $spare_core_y1 - $spare_row_height)}]
    set row [expr {int(floor(($y - $spare_core_y0) / $spare_row_height))}]
    set y_dbu [expr {int(round(($spare_core_y0 + $row * $spare_row_height) * $dbu))}]
    set x_dbu [expr {$spare_site_width * int(round($x * $dbu / $spare_site_width))}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
}

# Build each cluster
# Its cells stand in six rows around the centre, each followed by a gap of its own width, so that
# the cluster fills about half of its sites and legalization moves the function's cells little.
set spare_clock_net [[$block findBTerm clk] getNet]
set spare_rows 6
set spare_total 0
set spare_ties 0
set spare_area 0
set cluster 0
foreach centre $spare_centres {
    lassign $centre centre_x centre_y in_channel
    set prefix [format "spare_c%02d" $cluster]
    set cells {}
    set length 0.0
    foreach {kind master_name count high_pins} $spare_kit {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list "${prefix}_${kind}_$n" $master $high_pins]
            set length [expr {$length + 2.0 * [$master getWidth] / $dbu}]
        }
    }
    set row_length [expr {$length / $spare_rows}]

    # Cells, row by row
    set spare_insts {}
    set low_loads {}
    set high_loads {}
    set x [expr {$centre_x - $row_length / 2.0}]
    set row 0
    foreach cell $cells {
        lassign $cell name master high_pins
        set inst [odb::dbInst_create $block $master $name]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$x + $width > $centre_x + $row_length / 2.0 && $row < $spare_rows - 1} {
            incr row
            set x [expr {$centre_x - $row_length / 2.0}]
        }
        spare_place $inst $x [expr {$centre_y + ($row - $spare_rows / 2) * $spare_row_height}]
        set x [expr {$x + 2.0 * $width}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $spare_clock_net
            } elseif {$pin in $high_pins} {
                lappend high_loads $iterm
            } else {
                lappend low_loads $iterm
            }
        }
        lappend spare_insts $inst
        incr spare_total
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }

    # Tie cells, each beside the loads it drives
    foreach {kind master loads} [list tielo $spare_tie_low $low_loads tiehi $spare_tie_high $high_loads] {
        set tie_count [expr {([llength $loads] + $spare_tie_loads - 1) / $spare_tie_loads}]
        for {set n 0} {$n < $tie_count} {incr n} {
            set name "${prefix}_${kind}_$n"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm [dict get {tielo L tiehi H} $kind]] connect $net
            set sum_x 0.0
            set sum_y 0.0
            set group [lrange $loads [expr {$n * $spare_tie_loads}] [expr {($n + 1) * $spare_tie_loads - 1}]]
            foreach iterm $group {
                $iterm connect $net
                set box [[$iterm getInst] getBBox]
                set sum_x [expr {$sum_x + [$box xMin] / double($dbu)}]
                set sum_y [expr {$sum_y + [$box yMin] / double($dbu)}]
            }
            spare_place $tie [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr spare_ties
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }
    }

    # Keep the gates, not the flops
    # A flop stays free until its clock pin hangs on the tree, since the tree builder stops at a
    # kept flop.
    foreach inst $spare_insts {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "spare cells: %s at x %.1f y %.1f um, %d cells%s" $prefix $centre_x $centre_y [llength $cells] \
        [expr {$in_channel ? ", in a pin channel" : ""}]]
    incr cluster
}
puts [format "spare cells: %d clusters, %d spare cells and %d tie cells, %.1f um2" \
    $cluster $spare_total $spare_ties [expr {$spare_area / double($dbu) / $dbu}]]
