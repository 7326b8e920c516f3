# Decap in the free sites
# Sourced by the last routed repair pass, after its repair and placement and before its detailed
# route, so that the router sees the decap cells and the later passes cannot remove them.

# Decap cells, largest first, in sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_cells {}
foreach name {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap: no cell $name in the libraries"
    }
    lappend decap_cells [list $master [expr {[$master getWidth] / $site_width}]]
}
set smallest_decap [lindex $decap_cells end 1]

# Clock drivers and lane registers, the cells that the decap should stand near
# Clock drivers are the drivers of clock nets: tree buffers, tap delays, gates and the buffers
# behind them. The lane groups' registers switch together on every enabled edge.
set sources {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set sources [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
set clock_drivers [dict size $sources]
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set sources [$inst getName] $inst
    }
}
puts "decap: $clock_drivers clock drivers and [expr {[dict size $sources] - $clock_drivers}] lane registers"

# Distance map to the nearest of them, in steps of 1 um (Manhattan)
set die [$block getDieArea]
set bin $dbu
set columns [expr {[$die dx] / $bin + 1}]
set lines [expr {[$die dy] / $bin + 1}]
set far [expr {$columns + $lines}]
set distance [lrepeat [expr {$columns * $lines}] $far]
dict for {name inst} $sources {
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set line [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    lset distance [expr {$line * $columns + $column}] 0
}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$line * $columns + $column}]
        set value [lindex $distance $index]
        if {$column > 0} {
            set value [expr {min($value, [lindex $distance [expr {$index - 1}]] + 1)}]
        }
        if {$line > 0} {
            set value [expr {min($value, [lindex $distance [expr {$index - $columns}]] + 1)}]
        }
        lset distance $index $value
    }
}
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
        set index [expr {$line * $columns + $column}]
        set value [lindex $distance $index]
        if {$column < $columns - 1} {
            set value [expr {min($value, [lindex $distance [expr {$index + 1}]] + 1)}]
        }
        if {$line < $lines - 1} {
            set value [expr {min($value, [lindex $distance [expr {$index + $columns}]] + 1)}]
        }
        lset distance $index $value
    }
}

# Occupied spans of every row height, from the placed cells
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}

# Free gaps of each row, cut into decap cells from the largest down
# Each piece keeps its distance to the nearest clock driver or lane register; a remainder
# narrower than the smallest decap is left to the plain fillers.
set pieces {}
set free_sites 0
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set occupied {}
    if {[dict exists $spans $row_y]} {
        foreach span [lsort -integer -index 0 [dict get $spans $row_y]] {
            if {[lindex $span 1] > $row_x && [lindex $span 0] < $row_end} {
                lappend occupied $span
            }
        }
    }
    lappend occupied [list $row_end $row_end]
    set cursor $row_x
    foreach span $occupied {
        lassign $span start end
        set first [expr {($cursor - $row_x + $site_width - 1) / $site_width}]
        set last [expr {(min($start, $row_end) - $row_x) / $site_width}]
        if {$last > $first} {
            incr free_sites [expr {$last - $first}]
        }
        set site $first
        while {$last - $site >= $smallest_decap} {
            foreach cell $decap_cells {
                lassign $cell master width
                if {$width <= $last - $site} break
            }
            set x [expr {$row_x + $site * $site_width}]
            set column [expr {($x + $width * $site_width / 2) / $bin}]
            set line [expr {($row_y + [$master getHeight] / 2) / $bin}]
            lappend pieces [list [lindex $distance [expr {$line * $columns + $column}]] $master $width \
                $x $row_y [$row getOrient]]
            incr site $width
        }
        set cursor [expr {max($cursor, $end)}]
    }
}

# Place the pieces, nearest first
# Every gap of four sites or more takes decap. The sites are empty once the pass has routed, the
# cells load no signal net and have no timing view, and an ECO removes them with the fill, so no
# site is kept back. The order numbers the cells outward from the clock drivers and lane registers.
set decap_sites 0
set decap_count 0
set reach {2 5 10 20}
set within [lrepeat [llength $reach] 0]
foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece near master width x y orient
    set inst [odb::dbInst_create $block $master "decap_$decap_count"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr decap_count
    incr decap_sites $width
    for {set i 0} {$i < [llength $reach]} {incr i} {
        if {$near <= [lindex $reach $i]} {
            lset within $i [expr {[lindex $within $i] + $width}]
        }
    }
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_area [expr {$site_width * $site_height / double($dbu * $dbu)}]
puts [format "decap: %d cells in %d of %d free sites (%.0f um2 of %.0f um2)" $decap_count $decap_sites \
    $free_sites [expr {$decap_sites * $site_area}] [expr {$free_sites * $site_area}]]
foreach distance_um $reach sites $within {
    puts [format "decap: %.0f um2 within %d um of a clock driver or lane register" \
        [expr {$sites * $site_area}] $distance_um]
}

# Tie the new cells to the supply before routing
global_connect
