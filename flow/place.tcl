# Placement
source [file join [file dirname [info script]] setup.tcl]

# Signal layers
set_routing_layers -signal M2-M7 -clock M4-M7

# First global placement, for the places of the scan flops
global_placement -skip_io -density 0.70

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Global placement, timing driven
# The south strip uses about nine tenths of its horizontal tracks. Spread to a density of 0.60,
# its cells left global routing without overflow, where 0.70 left four gcell edges over capacity.
global_placement -timing_driven -density 0.60

# Buffers at the ports
source [file join [file dirname [info script]] port_buffers.tcl]

# Spare cells for metal-only ECOs
source [file join [file dirname [info script]] spare_cells.tcl]

# Electrical repair, the scan enable tree included
estimate_parasitics -placement
repair_design

# Repair settings of the layout tool
source $::env(LAYOUT_HOOKS)

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0
detailed_placement

# Setup repair again on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Pins fixed again, each at its shape in the footprint table
# The floorplan left the pins of the ring, load and stream ports free to float in the first
# placement. No step moves a pin, and this checks it before the pins are fixed again.
set table [open [file join [file dirname [info script]] footprint.txt]]
set pin_shapes {}
while {[gets $table line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "pin"} {
        dict set pin_shapes [lindex $words 1] [lrange $words 4 8]
    }
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [dict get $pin_shapes [$bterm getName]] layer x0 y0 x1 y1
    set expected [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$box getTechLayer] getName] ne $layer || $found ne $expected} {
                error "placement: pin [$bterm getName] moved to $found on [[$box getTechLayer] getName]"
            }
        }
        $bpin setPlacementStatus FIRM
    }
}
puts "placement: every signal pin at its footprint shape, and fixed"

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
