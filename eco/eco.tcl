# Late change: cell swaps
source [file join [file dirname [info script]] .. flow setup.tcl]

# Read the cells, each with its new master or none for the LVT master of an SLVT cell
set source [open $::env(ECO_CELLS)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^(#|\s*$)}]
close $source
puts "eco: [llength $lines] cells in [file tail $::env(ECO_CELLS)]"

# Swap each cell to a master of the same footprint
# The pins, the placement and the wires then stay as routed.
set swapped 0
foreach line $lines {
    lassign $line name to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: FAIL, no instance $name"
        exit 1
    }
    set master [$inst getMaster]
    set from [$master getName]
    if {$to eq "" && ![regsub {_ASAP7_75t_SL$} $from {_ASAP7_75t_L} to]} {
        puts "eco: FAIL, $name is $from, not an SLVT master, and the list names no master"
        exit 1
    }
    set target [[ord::get_db] findMaster $to]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        puts "eco: FAIL, $to is no master of the same size as $from ($name)"
        exit 1
    }
    if {[$inst isDoNotTouch]} {
        puts "eco: FAIL, $name is dont_touch"
        exit 1
    }
    replace_cell [get_cells $name] [get_lib_cells */$to]
    incr swapped
}
puts "eco: $swapped cells swapped"

# Check the placement and save
check_placement -verbose
write_db $::env(STAGE_DB)
