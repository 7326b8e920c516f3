# Leakage recovery: threshold-voltage swaps
source [file join [file dirname [info script]] setup.tcl]

# Read the chosen cells
set source [open $::env(RECOVER_CELLS)]
set names [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^(#|\s*$)}]
close $source
puts "recover: [llength $names] cells in [file tail $::env(RECOVER_CELLS)]"

# Swap each cell to the LVT master of the same footprint
# The kit's LVT and SLVT masters differ only in their threshold layers, so the pins, the
# placement and the wires stay as routed.
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "recover: no instance $name"
    }
    set master [$inst getMaster]
    set from [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $from {_ASAP7_75t_L} to]} {
        error "recover: $name is $from, not an SLVT master"
    }
    set target [[ord::get_db] findMaster $to]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        error "recover: no LVT master of the same size for $name ($from)"
    }
    if {[$inst isDoNotTouch]} {
        error "recover: $name is dont_touch"
    }
    replace_cell [get_cells $name] [get_lib_cells */$to]
}
puts "recover: [llength $names] cells swapped to LVT"

# Check the placement and save
check_placement -verbose
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
