# Global routing
source [file join [file dirname [info script]] setup.tcl]
set report_dir [file join [file dirname $::env(STAGE_DB)] reports]
file mkdir $report_dir
file delete -force $report_dir/congestion.rpt $report_dir/congestion_first.rpt

# Overflow of the last route
# A route without overflow keeps the congestion markers and report of the route before, so both
# are cleared ahead of each route after the first.
proc clear_overflow {report_dir} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete -force $report_dir/congestion.rpt
}
proc overflow_edges {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers eq "NULL"} {
        return 0
    }
    return [$markers getMarkerCount]
}

# Built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_wire_rc -clock -layer M5

# Keep the spare flops from here on
# The clock tree stage left them free, because the tree builder stops at a kept flop; their clock
# pins now hang on the tree.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "global route: $spare_flops spare flops kept"

# Wires from the shared gates to their part buffers
# A gate whose registers lie wider than 80 um drives one buffer for each part of them from the
# middle of the group, over wires of 20 to 40 um to each buffer. These nets reach no register,
# so they take the clock layers, M4 to M7. On flow run F52 the one gcell edge left over capacity
# lay in the south strip under the load channel, where M4 carries the strip's east-west wiring,
# and on flow run F54 the router took one such wire 22 um round that strip (95 um against 73 um
# on F52, 21 um of it on M4), so that the far part's buffer read 77.5 ps at its input at SS on
# sign-off's parasitics against 60.6 ps, its registers came 13 ps later and the skew at SS read
# 55.5 ps. These wires therefore keep to M6 and M7, whose wires are a third wider than those of
# M4 and M5: with that rule flow runs F56 to F58 ended global routing with no edge over
# capacity, and on F57 the wire of F54 ran 82 um, 61 of them on M6. The router's setting that
# holds them there comes from GLOBAL_ROUTE_HOOKS.
set shared_gate_nets {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set parts 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[regexp {_drive\d*$} [[$iterm getInst] getName]]} {
            incr parts
        }
    }
    if {$parts < 2 || $parts != $loads} continue
    lappend shared_gate_nets [[$output getNet] getName]
}
source $::env(GLOBAL_ROUTE_HOOKS)
puts "global route: [llength $shared_gate_nets] wires from shared gates to their part buffers kept to M6 and M7"

# Layers and their adjustments
# Signals start at M2, as the cells' pins are reached by V1 vias. An M1 segment that the router
# laid over a pin where a V0 cut sits widened the pin across the cut, which the design rule
# V0.M1.AUX.3 forbids (the cut must be flush with its M1 on two opposite sides).
# The congestion map of the first routes showed overflow on the horizontal layers alone, in the
# south strip under the centre macros and at the load channel, with the vertical layers at a
# third of their use. The horizontal layers therefore keep nearly all their tracks, and the
# vertical ones leave a third to the detailed router. Without M1, one horizontal edge in the south
# strip (x 403.6 um, y 22.8 um) stayed a track over after repair, while M2 carried 28% of its
# tracks over the die. On flow runs F21 and F22 the first route left one horizontal and one
# vertical edge a track over at the west mouth of the load channel (x 224 um, y 25 and 34 um),
# where bank_y's pins meet the load stream, and no reroute cleared them. With the spare cells in
# (flow run F25), three horizontal edges stayed a track over at x 141.6 um, y 25 to 31 um, in a
# column where the power straps' vias leave 20 to 21 horizontal tracks a gcell against 24 beside
# it, next to a spare cluster. M2 and M3 therefore reserve 0.10 and 0.25 of their tracks, at 27%
# and 30% use over the die, and M4, the other horizontal layer below M6, reserves none.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.30

# Route
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# Keep the first route's congestion report
if {[file exists $report_dir/congestion.rpt]} {
    file rename -force $report_dir/congestion.rpt $report_dir/congestion_first.rpt
}

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair on the routes, then route the changed nets again
# Setup gets a margin of 10 ps here, where cells can still move: detailed routing took 3.5 ps
# from an 8-thread trial's setup, and the routed repair could then mend nothing on the argmax
# path that it left 4.4 ps short.
# Ahead of detailed routing the setup repair otherwise sizes every cell together, on paths that
# met as well: on flow run F61 it resized 14,491 cells, 9,957 of them to another threshold
# voltage, and ECO 1 took 10,916 SLVT cells back. Each step is therefore held to the cells of the
# failing paths, the cells of the others are kept from it, and the first call leaves SLVT out,
# so that the second uses it only where LVT cannot meet the margin.
source [file join [file dirname [info script]] repair_audit.tcl]
set repair_reach 1
set setup_margin 20
set hold_margin 10
global_route -start_incremental
repair_design
audit_record
audit_keep_met $setup_margin $hold_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
audit_release
audit_judge "global route, setup" $setup_margin $hold_margin

# Hold repair on the paths that miss its margin after the setup repair
audit_record
audit_keep_met $setup_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
audit_release
audit_judge "global route, hold" $setup_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
clear_overflow $report_dir
global_route -end_incremental

# Route again around what overflow the update left
# The update reroutes the changed nets with their neighbours. More passes, with nothing
# changed, reroute the nets at the edges that it left over capacity. Each takes under a second;
# on flow run F21 three passes took 48 edges to 25, 8 and 4, so up to ten are allowed.
for {set pass 1} {$pass <= 10 && [overflow_edges] > 0} {incr pass} {
    clear_overflow $report_dir
    global_route -start_incremental
    global_route -end_incremental
}
puts "global route: overflow on [overflow_edges] gcell edges"

# Antennas
# The kit's LEF states no antenna rules, so the check is expected to find nothing.
set antenna_nets [check_antennas]
puts "global route: antenna violations on $antenna_nets nets"

# Results
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
set summary [open [file rootname $::env(STAGE_DB)].slack w]
puts $summary [format "%.1f %.1f" [worst_slack -max] [worst_slack -min]]
close $summary

write_guides [file rootname $::env(STAGE_DB)].guide
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
