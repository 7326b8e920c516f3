# Floorplan of fps_engine
source [file join [file dirname [info script]] setup.tcl]

# Footprint table
# The outline, the macro places and the pin map stay fixed from build to build, so they are read
# from the committed table and never derived from this netlist.
set footprint_file [file join [file dirname [info script]] footprint.txt]
set table [open $footprint_file]
set macro_places {}
set pin_shapes {}
while {[gets $table line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    switch -- [lindex $words 0] {
        die {
            set die [lrange $words 1 4]
        }
        core {
            set core [lrange $words 1 4]
        }
        macro {
            dict set macro_places [lindex $words 1] [lrange $words 2 4]
        }
        pin {
            dict lappend pin_shapes [lindex $words 1] [lrange $words 3 8]
        }
        default {
            error "floorplan: unparsed line in $footprint_file: $line"
        }
    }
}
close $table
if {![info exists die] || ![info exists core] || [dict size $macro_places] != 13} {
    error "floorplan: $footprint_file lacks the die, the core or some of the 13 macros"
}

# Die and core
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Starting utilization of this netlist in the fixed core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macros at their recorded places, found by instance name
set placed_tags {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tags {}
    foreach tag [dict keys $macro_places] {
        if {[regexp "(^|\[/.\])u_$tag\(\[/.\]|$)" [$inst getName]]} {
            lappend tags $tag
        }
    }
    if {[llength $tags] != 1 || [dict exists $placed_tags $tags]} {
        error "floorplan: macro [$inst getName] matches no single free tag of the footprint table ($tags)"
    }
    dict set placed_tags $tags [$inst getName]
    lassign [dict get $macro_places $tags] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $placed_tags] != 13} {
    error "floorplan: placed [dict size $placed_tags] of the 13 macros"
}

# Halos, taps and end caps
# Rows are cut 2.16 um around each macro, which keeps cells off the pin edges.
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Signal pins at their recorded shapes
# The supply pins are left to the power grid, which draws them on M8 and M9.
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_shapes $name] || [llength [dict get $pin_shapes $name]] != 1} {
        error "floorplan: pin $name has no single shape in the footprint table"
    }
    lassign [lindex [dict get $pin_shapes $name] 0] use layer x0 y0 x1 y1
    if {$use ne [$bterm getSigType]} {
        error "floorplan: pin $name is $use in the footprint table and [$bterm getSigType] in the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr pin_count
}
set table_count 0
dict for {name shapes} $pin_shapes {
    if {[lindex $shapes 0 0] ni {POWER GROUND}} {
        incr table_count
    }
}
if {$pin_count != $table_count} {
    error "floorplan: placed $pin_count pins, and the footprint table has $table_count signal pins"
}

# Check every shape in database units, and that no placer may move it
# The pin placer may round a location to its grid, and a pin must not move unseen.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [lindex [dict get $pin_shapes [$bterm getName]] 0] use layer x0 y0 x1 y1
    set expected [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$box getTechLayer] getName] ne $layer || $found ne $expected} {
                error "floorplan: pin [$bterm getName] is at $found on [[$box getTechLayer] getName], not at $expected on $layer"
            }
        }
        if {[$bpin getPlacementStatus] ni {FIRM FIXED}} {
            error "floorplan: pin [$bterm getName] is [$bpin getPlacementStatus], not fixed"
        }
    }
}
puts "floorplan: $pin_count signal pins placed from the footprint table"

# Pins that the first placement may float along their edge
# The first global placement, which places the scan flops for the stitching, lets ports that are
# not fixed float along their edge, within the regions that release 1.1's pin placer used; the
# clock and the scan ports stay fixed, as they were there. With every pin fixed (flow run F38), the
# same netlist was placed with 1,078 mm of wire (HPWL) against 922 mm in release 1.1, and seeds 2
# and 3 gave 1,058 and 1,051 mm; with the pins floating so (flow run F42) it gave 922 mm again.
# Placement fixes the pins again and checks that none has moved.
set load_west [expr {double([[[$block findInst [dict get $placed_tags bank_y]] getBBox] xMax]) / $dbu}]
set load_east [expr {double([[[$block findInst [dict get $placed_tags bank_z]] getBBox] xMin]) / $dbu}]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set pin_regions [list \
    left:* {rst_n ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en scan_mode} \
    top:$load_west-$load_east {in_valid in_data[*] in_ready} \
    bottom:[expr {$centre - 40.0}]-[expr {$centre + 40.0}] {out_valid out_data[*] out_ready}]
set floating 0
foreach {region names} $pin_regions {
    set_io_pin_constraint -region $region -pin_names $names
    foreach pattern $names {
        foreach bterm [$block getBTerms] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
                foreach bpin [$bterm getBPins] {
                    $bpin setPlacementStatus PLACED
                }
                incr floating
            }
        }
    }
}
puts "floorplan: $floating pins may float in the first placement"

write_db $::env(STAGE_DB)
