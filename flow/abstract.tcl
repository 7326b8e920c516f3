# Layout abstract of the block
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

# Layout views and the routed design
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {rect} {
    lassign $rect x0 y0 x1 y1
    return "RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Rectangles of a set that lie outside a cut
# A cut at the west or east edge splits columns first and any other cut rows first, so that the
# pieces between two pin windows stay within the edge's own strip.
proc subtract {rects cut by_columns} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend kept $rect
            continue
        }
        if {$by_columns} {
            if {$x0 < $cut_x0} { lappend kept [list $x0 $y0 $cut_x0 $y1] }
            if {$cut_x1 < $x1} { lappend kept [list $cut_x1 $y0 $x1 $y1] }
            set left [expr {max($x0, $cut_x0)}]
            set right [expr {min($x1, $cut_x1)}]
            if {$y0 < $cut_y0} { lappend kept [list $left $y0 $right $cut_y0] }
            if {$cut_y1 < $y1} { lappend kept [list $left $cut_y1 $right $y1] }
        } else {
            if {$y0 < $cut_y0} { lappend kept [list $x0 $y0 $x1 $cut_y0] }
            if {$cut_y1 < $y1} { lappend kept [list $x0 $cut_y1 $x1 $y1] }
            set low [expr {max($y0, $cut_y0)}]
            set high [expr {min($y1, $cut_y1)}]
            if {$x0 < $cut_x0} { lappend kept [list $x0 $low $cut_x0 $high] }
            if {$cut_x1 < $x1} { lappend kept [list $cut_x1 $low $x1 $high] }
        }
    }
    return $kept
}

# Pin shapes by terminal, signals first
set signal_terms {}
set supply_terms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_terms [$bterm getName]
    } else {
        lappend signal_terms [$bterm getName]
    }
}
set pin_shapes {}
foreach name [concat [lsort -dictionary $signal_terms] [lsort $supply_terms]] {
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        error "abstract: pin $name has no shape in the layout"
    }
    dict set pin_shapes $name [lsort -index 0 $shapes]
}

# Obstruct each signal layer over the whole die, less a window around each pin
# The window keeps the layer's minimum spacing free on every side of the pin, so a wire that
# reaches the pin from outside the die sees no obstruction at its end.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach layer_name $signal_layers {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set rects [list $die_rect]
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $layer_name} continue
            set by_columns [expr {$x0 <= [$die xMin] || $x1 >= [$die xMax]}]
            set rects [subtract $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] $by_columns]
        }
    }
    dict set obstructions $layer_name [lsort -integer -index 0 [lsort -integer -index 1 $rects]]
}

# Write the abstract
set out [open $::env(ABSTRACT_LEF) w]
puts $out "# fps_engine layout abstract, written by flow/abstract.tcl from the final layout; do not edit"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO fps_engine"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN fps_engine 0 0 ;"
puts $out "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
dict for {name shapes} $pin_shapes {
    set bterm [$block findBTerm $name]
    puts $out "  PIN $name"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE [$bterm getSigType] ;"
    puts $out "    PORT"
    set current ""
    foreach shape $shapes {
        set layer [lindex $shape 0]
        if {$layer ne $current} {
            puts $out "      LAYER $layer ;"
            set current $layer
        }
        puts $out "        [rect_line [lrange $shape 1 end]]"
    }
    puts $out "    END"
    puts $out "  END $name"
}
puts $out "  OBS"
dict for {layer rects} $obstructions {
    puts $out "    LAYER $layer ;"
    foreach rect $rects {
        puts $out "      [rect_line $rect]"
    }
}
puts $out "  END"
puts $out "END fps_engine"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "abstract: [dict size $pin_shapes] pins, [llength [dict get $obstructions M5]] obstructions on M5, $::env(ABSTRACT_LEF)"
