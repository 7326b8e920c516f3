# Timing of a routed stage
# The wires are sign-off's extraction of the stage's DEF (flow/parasitics.tcl), not the router's.
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE_NAME)

# Built tree and extracted wires
# The constraints are read again once the wires stand, so that the port delays count from the
# registers' mean clock arrival on them.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $::env(DESIGN_SPEF)
read_sdc $::env(DESIGN_SDC)

# Slack at both corners, and the limits
set summary [open $::env(STAGE_TIMING) w]
foreach corner {slow fast} {
    set line [format "%s: %s corner, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $stage $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
    puts $line
    puts $summary $line
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
