# Synthesis of fps_engine
# Words: output folder, functional SDC, then the RTL files.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# Slow-corner cell libraries, LVT first for the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macro libraries last
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cell layouts for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Barred cells
# Fractional drive strengths crowd the pins; DFFHQx4 has no scan twin; scan flops come in after
# the floorplan; no flop may have an asynchronous control; ICGx1_ASAP7_75t_R is the one clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DFFASR* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Gates of up to 32 registers
# Left to itself, synthesis cut each enable into gates of six registers, and the 3,447 gates' clock
# pins and latches ran every cycle. The layout regroups the registers by place anyway.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 32

# Design
read_rtl -top fps_engine {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/fps_engine.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Summary: cells, flops, clock gates and threshold shares
set counts [dict create total 0 buffers 0 flops 0 gates 0 L 0 R 0 SL 0]
set area 0.0
set usage [open $out_dir/cells.rpt]
while {[gets $usage line] >= 0} {
    if {[llength $line] != 3 || ![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} [lindex $line 2] -> kind vt]} continue
    lassign $line count cell_area
    dict incr counts total $count
    dict incr counts $vt $count
    set area [expr {$area + $cell_area}]
    if {[string match BUF* $kind]} { dict incr counts buffers $count }
    if {[regexp {^(DFF|SDF)} $kind]} { dict incr counts flops $count }
    if {[string match ICG* $kind]} { dict incr counts gates $count }
}
close $usage
set summary [open $out_dir/summary.rpt w]
puts $summary [format "cells %d" [dict get $counts total]]
puts $summary [format "cells without buffers %d" [expr {[dict get $counts total] - [dict get $counts buffers]}]]
puts $summary [format "flops %d" [dict get $counts flops]]
puts $summary [format "clock gates %d" [dict get $counts gates]]
puts $summary [format "cell area %.1f um2" $area]
foreach vt {L R SL} {
    puts $summary [format "share %s %.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / [dict get $counts total]}]]
}
close $summary
