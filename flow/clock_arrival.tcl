# Clock arrival that the port budgets count from, at one corner and mode
# Environment: as flow/timing_setup.tcl, with DESIGN_SDC and ARRIVAL_TABLE.
source [file join [file dirname [info script]] timing_setup.tcl]

# Committed constraints on the built tree
set ::clock_tree_built 1
read_constraints [list source $::env(DESIGN_SDC)]

# Reference registers of the port delays, as the timer holds them
set held [file rootname $::env(ARRIVAL_TABLE)].held.sdc
write_sdc -no_timestamp -digits 4 $held
set source [open $held]
set references {}
foreach line [split [read $source] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
        error "clock arrival: a port delay with a reference pin and no clock: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "clock arrival: $clock counts from both [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}
close $source
if {![dict size $references]} {
    error "clock arrival: no port delay counts from a register; read the constraints with the tree built"
}

# Early and late arrival of the rising edge at each
set out [open $::env(ARRIVAL_TABLE) w]
puts $out "mode\t$::env(ARRIVAL_MODE)"
puts $out "corner\t$corner"
dict for {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "clock arrival: no rising $clock edge at $pin:\n$text"
    }
    puts $out "arrival\t$clock\t$pin\t[format %.3f $early]\t[format %.3f $late]"
    puts "clock arrival: $clock at $pin, early $early ps, late $late ps"
}

# Slack under the committed constraints, for the check of the hand-off constraints
write_slacks $out [file rootname $::env(ARRIVAL_TABLE)].ports.sdc
close $out
puts "clock arrival: worst setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
