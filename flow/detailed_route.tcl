# Detailed routing and fill
source [file join [file dirname [info script]] setup.tcl]
set report_dir [file join [file dirname $::env(STAGE_DB)] reports]
file mkdir $report_dir

# Built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Timing at global route
# Detailed routing starts only near closure: a miss of more than the allowance is repaired before
# routing, not after it. ROUTE_ANYWAY=1 routes a design that misses, to look at it.
set period 727.0
set allowance [expr {0.05 * $period}]
set summary [open [file rootname $::env(DESIGN_DB)].slack]
lassign [read $summary] setup_slack hold_slack
close $summary
puts "route: setup slack $setup_slack ps and hold slack $hold_slack ps at global route"
if {$setup_slack < -$allowance || $hold_slack < 0} {
    if {![info exists ::env(ROUTE_ANYWAY)] || $::env(ROUTE_ANYWAY) ne "1"} {
        error "route: timing at global route misses by more than [format %.1f $allowance] ps"
    }
    puts "route: routing a design that misses timing, as ROUTE_ANYWAY asks"
}

# Guides of the global route
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides [file rootname $::env(DESIGN_DB)].guide

# Route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# Fill every row
# Plain fillers only: decap cells placed after routing can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save
# The stage's timing reads sign-off's extraction of this DEF (flow/stage_timing.tcl).
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

