# Timing of the hand-off constraints at one corner and mode
# Environment: as flow/timing_setup.tcl, with HANDOFF_SDC, TIMING_MODE and TIMING_TABLE.
source [file join [file dirname [info script]] .. flow timing_setup.tcl]

# Hand-off constraints, read as they stand
set ::timing_corner $corner
read_constraints [list read_sdc $::env(HANDOFF_SDC)]

# Slack of the whole block and of each port
set out [open $::env(TIMING_TABLE) w]
puts $out "mode\t$::env(TIMING_MODE)"
puts $out "corner\t$corner"
write_slacks $out [file rootname $::env(TIMING_TABLE)].ports.sdc
close $out
puts "handoff timing: $::env(TIMING_MODE) at $corner, worst setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
