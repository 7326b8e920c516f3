# Check of a routed pass on sign-off's extraction
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $::env(DESIGN_SPEF)
read_sdc $::env(DESIGN_SDC)

# Violations that a further pass must mend
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "check: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" $setup $hold $slews $caps]
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
    report_check_types -max_slew -max_capacitance -violators
    puts "check: FAIL"
    exit 1
}
puts "check: PASS"
