# Power grid
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5 straps cross every row and every macro's M4 supply pins
# over the whole core. M8 and M9 form the mesh that is the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps, VSS then VDD, a pair every four gcells
# The router's gcells are 0.57 um (the die over 216 in both directions). A gcell edge that falls
# between the two straps of a pair loses the M4 tracks under the rail vias of both, so every pair
# sits in the middle of a gcell. An offset places the centre of the pair's VSS strap.
set gcell 0.57
set pair_width 0.312
set pair_inset [expr {($gcell - $pair_width) / 2.0}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set first_gcell [expr {int(ceil($core_x / $gcell))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {4 * $gcell}] \
    -offset [expr {$first_gcell * $gcell + $pair_inset + 0.06 - $core_x}]

# Row ends beside the macros
# The clock gates and leaf buffers of the macros sit at the ends of the rows, which stop at the
# macros' halos. A row end without a pair in its last three whole gcells gets a pair of its own
# in the last one.
set halo 2.16
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach box $macro_boxes {
    set west [expr {[$box xMin] / double($dbu) - $halo}]
    set east [expr {[$box xMax] / double($dbu) + $halo}]
    foreach {x side} [list $west -1 $east 1] {
        # Skip the ends between abutting macros, which have no rows
        set covered 0
        foreach other $macro_boxes {
            if {$x * $dbu > [$other xMin] && $x * $dbu < [$other xMax] && [$other yMin] <= [$box yMin]} {
                set covered 1
            }
        }
        if {$covered || $x < $core_x + 1.0 || $x > $core_right - 1.0} {
            continue
        }

        # Last whole gcell of the rows, and its place among the regular pairs
        if {$side < 0} {
            set index [expr {int(floor(($x - 0.1) / $gcell)) - 1}]
        } else {
            set index [expr {int(ceil(($x + 0.1) / $gcell))}]
        }
        set phase [expr {($index - $first_gcell) % 4}]
        if {($side < 0 && $phase <= 2) || ($side > 0 && $phase != 1)} {
            continue
        }
        set left [expr {$index * $gcell + $pair_inset}]
        puts [format "power grid: M5 pair at x = %.3f um for the row end at %.3f um" $left $x]
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.0 \
            -offset [expr {$left + 0.06 - $core_x}] -number_of_straps 1
    }
}

# M8 and M9 mesh
# M8 runs in pairs of a VSS and a VDD strap. Three pairs cross the south strip, from 0.4 um inside
# the core edge to just under the macro row. Seven cross the macro row, the first 8.6 um above its
# lower edge, clear of the channel mouths where the buses turn into the strip, and the last just
# inside the north core edge, so that the ends of the channels are fed from both sides. The M9
# straps are the block's pins, fed along their length from above, so their pitch only sets how
# far current runs along M8.
set core_y [expr {[$core yMin] / double($dbu)}]
set macro_bottom [expr {[lindex [lsort -real [lmap box $macro_boxes { expr {[$box yMin] / double($dbu)} }]] 0]}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 14.72 -offset 1.2 -number_of_straps 3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 11.92 \
    -offset [expr {$macro_bottom + 8.64 - $core_y}] -number_of_straps 7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.0 -offset 4.0

# Vias
# The rails reach M5 through single cuts, whose small M3 and M4 pieces leave the router the
# tracks that the two- and three-cut arrays took at every rail crossing.
# The cut pitches keep the stacked V6 and the V8 arrays within the spacing rules of the kit.
# Two rows in the M5 to M8 stack keep its M6 pieces 0.13 um tall, so that an M8 strap takes
# three horizontal M6 tracks where it crosses an M5 strap, and let the M7 pieces of V6 enclose the
# end cuts of V7 by 11 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $::env(STAGE_DB)
