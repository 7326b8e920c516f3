# Floorplan of fps_engine
source [file join [file dirname [info script]] setup.tcl]

# Cell and macro area of the netlist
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

# Outline at 62% utilization, die four times as wide as tall
# The margin of 2.16 um and a row count in steps of 8 keep the north core edge on the M4 track
# grid (0.048 um), so that macros flush with it have their pins on track.
set utilization 0.62
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(10.0 * $margin + sqrt(36.0 * $margin * $margin + 16.0 * $core_target)) / 8.0}]
set row_count [expr {8 * int(round(($die_height - 2.0 * $margin) / $row_height / 8.0))}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {4.0 * $die_height}]
set core_width [expr {$site_width * floor(($die_width - 2.0 * $margin) / $site_width + 1e-6)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro row along the north core edge
# A macro's tag is followed by its orientation: R0 puts its pins on the west edge, MY on the east
# edge. Other words are channels; the lane group channels share what the rest leaves of the core.
set macro_row {
    west_logic
    min_a0 MY  group0  min_b0 R0
    min_a1 MY  group1  min_b1 R0
    x_pins
    bank_x R0  bank_y MY
    load
    bank_z R0  bank_a MY
    list_pins
    list R0
    min_a2 MY  group2  min_b2 R0
    min_a3 MY  group3  min_b3 R0
    east_logic
}
set fixed_channels {west_logic 20.0 east_logic 20.0 x_pins 16.0 load 16.0 list_pins 16.0}

# Find each macro by its instance name
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach word $macro_row {
        if {[regexp "(^|\[/.\])u_$word\(\[/.\]|$)" [$inst getName]]} {
            dict set macros $word $inst
        }
    }
}
if {[dict size $macros] != 13} {
    error "floorplan: found [dict size $macros] of the 13 macros ([dict keys $macros])"
}

# Share the free width among the lane group channels
set used 0.0
foreach word $macro_row {
    if {[dict exists $macros $word]} {
        set used [expr {$used + double([[[dict get $macros $word] getMaster] getWidth]) / $dbu}]
    } elseif {[dict exists $fixed_channels $word]} {
        set used [expr {$used + [dict get $fixed_channels $word]}]
    }
}
set group_channel [expr {$site_width * floor(($core_width - $used) / 4.0 / $site_width)}]
puts [format "floorplan: lane group channels %.3f um" $group_channel]
if {$group_channel < 16.0} {
    error "floorplan: the core is too narrow for the macro row"
}

# Place the row from west to east
set x $margin
set core_top [expr {$margin + $core_height}]
set index 0
while {$index < [llength $macro_row]} {
    set word [lindex $macro_row $index]
    incr index
    if {[dict exists $macros $word]} {
        set orientation [lindex $macro_row $index]
        incr index
        set inst [dict get $macros $word]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    } elseif {[dict exists $fixed_channels $word]} {
        set x [expr {$x + [dict get $fixed_channels $word]}]
    } else {
        set x [expr {$x + $group_channel}]
    }
}

# Halos, taps and end caps
# Rows are cut 2.16 um around each macro, which keeps cells off the pin edges.
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Pins on the west edge: clock at mid height, resets, ring and test controls around it
set pin_layer_horizontal M4
set pin_layer_vertical M5
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names {rst_n ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en scan_mode}

# Scan chain pins, one chain slice in 32 across the width
for {set k 0} {$k < 32} {incr k} {
    set slice_x [expr {$die_width * ($k + 0.5) / 32.0}]
    place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_vertical -location [list $slice_x $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_vertical -location [list $slice_x 0] -force_to_die_boundary
}

# Load stream north over the load channel, output stream south and centred
# The load stream's port buffers can stand only in the load channel, since the macro row is flush
# with the north edge, so its pins are kept above the channel and not above the banks beside it.
set load_west [expr {double([[[dict get $macros bank_y] getBBox] xMax]) / $dbu}]
set load_east [expr {double([[[dict get $macros bank_z] getBBox] xMin]) / $dbu}]
set_io_pin_constraint -region top:$load_west-$load_east -pin_names {in_valid in_data[*] in_ready}
set stream_half_width 40.0
set centre [expr {$die_width / 2.0}]
set stream_region "[expr {$centre - $stream_half_width}]-[expr {$centre + $stream_half_width}]"
set_io_pin_constraint -region bottom:$stream_region -pin_names {out_valid out_data[*] out_ready}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_DB)
