# Port buffers

# Buffer every port that switches
buffer_ports -inputs -outputs

# Rows and the cells already fixed in them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Fix a cell on the free row sites nearest to a pin; returns the distance in um
proc place_at_pin {inst pin_x pin_y} {
    global dbu site_width rows taken
    set width [[$inst getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set best {}
    foreach row $rows {
        lassign $row row_low row_y row_high row_top orientation
        set dy [expr {abs(($row_y + $row_top) / 2 - $pin_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        lappend spans [list $row_high $row_high]
        set start $row_low
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_low span_high
            set end [expr {min($span_low, $row_high)}]
            set x [expr {min(max($target, $start), $end - $width)}]
            set x [expr {$row_low + $site_width * (($x - $row_low + $site_width / 2) / $site_width)}]
            if {$x + $width > $end} {
                set x [expr {$x - $site_width}]
            }
            set cost [expr {abs($x - $target) + $dy}]
            if {$x >= $start && $x + $width <= $end && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $x $row_y $orientation]
            }
            set start [expr {max($start, $span_high)}]
        }
    }
    lassign $best cost x y orientation
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -status FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return [expr {double($cost) / $dbu}]
}

# Clock ports, whose buffers the clock tree provides
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Switching ports with their pins
sta::find_logic_constants
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend ports [list $pin_x $pin_y $bterm]
}

# Fix each port's buffer at its pin, west to east
# The macro row is flush with the north edge, so a north pin's buffer stands in the channel below
# it or in the nearest one. The buffer and the port's net are held from the repairs, which would
# otherwise move, resize or bypass the buffer and leave the port's wire to the logic unbuffered.
set placed 0
set farthest 0.0
foreach port [lsort -integer -index 0 $ports] {
    lassign $port pin_x pin_y bterm
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    set library_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[llength $iterms] != 1
        || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        error "port buffers: [$bterm getName] reaches [llength $iterms] cells with no buffer between"
    }
    set farthest [expr {max($farthest, [place_at_pin $inst $pin_x $pin_y])}]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
    incr placed
}
puts [format "port buffers: %d buffers fixed at their pins, the farthest %.2f um away" $placed $farthest]

# Hold on the load stream
# Each beat register takes its in_data bit through a gate that it shares with the in_valid enable.
# Hold buffers for in_data behind that gate would lengthen the enable's setup path, which is the
# tightest input budget, so the nets from the gates to the registers are held and the buffers go
# on the in_data side.
set beat_nets [get_nets -of_objects [get_pins {u_load_unit.beat_data*/D}]]
set_dont_touch $beat_nets
puts "port buffers: [llength $beat_nets] beat register data nets held"
