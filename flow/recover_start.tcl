# Leakage recovery: SLVT on the paths that still miss, then the netlist and kept cells
source [file join [file dirname [info script]] setup.tcl]

# Built tree and the routed design's wires as sign-off extracts them
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $::env(DESIGN_SPEF)
read_sdc $::env(DESIGN_SDC)
set setup_target $::env(RECOVER_SETUP_TARGET_PS)
set hold_floor [expr {min($::env(RECOVER_HOLD_FLOOR_PS), [worst_slack -min -corner fast])}]

proc report_corners {when} {
    foreach corner {slow fast} {
        puts [format "recover: %s, %s corner, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_corners routed

# Cells of the paths under the setup target that may take SLVT
# The routed passes repair on wires that they estimate until they route them again, and the last
# pass's route can leave a path short of what its repair saw (on a trial of release 1.4, one lane
# path went from +16.0 to -6.2 ps at SS). A cell of the same footprint in another threshold
# voltage keeps every pin, place and wire, so these paths are mended here on the final wires:
# round by round, the cells of the worst path to each endpoint under the target go from LVT or
# RVT to SLVT. Registers, the clock network and cells held dont_touch keep their masters. A
# round whose swaps take hold at FF under its floor is taken back, and the step ends there.
proc swappable {inst} {
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} {
        return 0
    }
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
set swapped_total 0
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_target]
    if {[llength $paths] == 0} {
        break
    }
    set chosen {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst eq "NULL" || [dict exists $chosen [$inst getName]] || ![swappable $inst]} continue
            set target [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
            if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
            dict set chosen [$inst getName] [list $inst [$inst getMaster] $target]
        }
    }
    if {[dict size $chosen] == 0} {
        break
    }
    dict for {name item} $chosen {
        lassign $item inst old_master new_master
        $inst swapMaster $new_master
    }
    if {[worst_slack -min -corner fast] < $hold_floor} {
        dict for {name item} $chosen {
            lassign $item inst old_master new_master
            $inst swapMaster $old_master
        }
        puts "recover: round $round, [dict size $chosen] swaps to SLVT taken back, hold at FF under $hold_floor ps"
        break
    }
    incr swapped_total [dict size $chosen]
    puts [format "recover: round %d, %d cells of %d paths to SLVT, setup %.1f ps at SS" $round [dict size $chosen] \
        [llength $paths] [worst_slack -max -corner slow]]
}
puts "recover: $swapped_total cells to SLVT on paths under $setup_target ps"
report_corners "with SLVT on the paths that missed"
write_db $::env(RECOVER_DB)

# Netlist of the recovery's timing sessions
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
    $::env(RECOVER_NETLIST)

# Cells held dont_touch, which keep their masters
set out [open $::env(DONT_TOUCH_LIST) w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out [$inst getName]
        incr count
    }
}
close $out
puts "recover: $count cells held dont_touch"
