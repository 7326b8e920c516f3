# ECO 1: threshold-voltage recovery
source [file join [file dirname [info script]] .. flow setup.tcl]

# Read the cells
set source [open $::env(ECO_CELLS)]
set names [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^(#|$)}]
close $source
puts "eco1: [llength $names] cells in [file tail $::env(ECO_CELLS)]"

# Swap each cell to the LVT master of the same footprint
# The kit's LVT and SLVT masters differ only in their threshold layers, so the pins, the
# placement and the wires stay as routed.
set swapped 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco1: FAIL, no instance $name"
        exit 1
    }
    set master [$inst getMaster]
    set from [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $from {_ASAP7_75t_L} to]} {
        puts "eco1: FAIL, $name is $from, not an SLVT master"
        exit 1
    }
    set target [[ord::get_db] findMaster $to]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        puts "eco1: FAIL, no LVT master of the same size for $name ($from)"
        exit 1
    }
    if {[$inst isDoNotTouch]} {
        puts "eco1: FAIL, $name is dont_touch"
        exit 1
    }
    replace_cell [get_cells $name] [get_lib_cells */$to]
    incr swapped
}
puts "eco1: $swapped cells swapped to LVT"

# Check the placement and save
check_placement -verbose
write_db $::env(STAGE_DB)
