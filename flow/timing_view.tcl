# Liberty view of the block at one corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(VIEW_CORNER)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
# Threads, eight unless the make call sets another count
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries of this corner alone
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DESIGN_DEF)
read_spef $::env(DESIGN_SPEF)

# Constraints without the driving cells, with scan_en free
# A driving cell on the clock port would be counted into every arc of the view. scan_en reaches only
# the test enables of the scan flops and clock gates, so it is left free to get arcs of its own.
set source [open $::env(DESIGN_SDC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "set_driving_cell"} continue
    if {[lindex $words 0] eq "set_case_analysis" && [string match "*scan_en*" $line]} continue
    lappend kept $line
}
set work_dir [expr {[info exists ::env(VIEW_WORK_DIR)] ? $::env(VIEW_WORK_DIR) : [file dirname $::env(VIEW_LIB)]}]
set view_name [file rootname [file tail $::env(VIEW_LIB)]]
set constraints [file join $work_dir $view_name.sdc]
set target [open $constraints w]
puts $target [join $kept "\n"]
close $target
set ::clock_tree_built 1
read_sdc $constraints

# Model of the block
set model [file join $work_dir $view_name.model.lib]
write_timing_model -library_name fps_engine_$corner -cell_name fps_engine $model

# Second model with scan_mode free, for the arcs of scan_mode alone
# scan_mode selects the reset synchronizers' bypass. With it free, every arc of rst_n and ring_rst_n
# would be the bypass's, and the outputs would get arcs from the resets that the functional mode
# never has, so the view takes only the pin of scan_mode from this model.
unset_case_analysis [get_ports scan_mode]
set mode_model [file join $work_dir $view_name.scan_mode.lib]
write_timing_model -library_name fps_engine_$corner -cell_name fps_engine $mode_model

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# Span of the group that opens at the first match of a pattern, braces included
proc group_span {text pattern} {
    if {![regexp -indices $pattern $text found]} {
        error "timing view: no group matches $pattern"
    }
    set start [lindex $found 0]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    error "timing view: the group of $pattern does not close"
}

# Pin of scan_mode from the second model, with its own copies of the table templates
set text [read_text $model]
set mode_text [read_text $mode_model]
lassign [group_span $mode_text {pin\("scan_mode"\)\s*\{}] start end
set mode_pin [string range $mode_text $start $end]
set templates {}
foreach template [lsort -unique [regexp -all -inline {template_\d+} $mode_pin]] {
    lassign [group_span $mode_text [format {lu_table_template\(%s\)\s*\{} $template]] first last
    append templates "  [string map [list $template scan_mode_$template] [string range $mode_text $first $last]]\n"
    set mode_pin [regsub -all "\\m$template\\M" $mode_pin scan_mode_$template]
}
lassign [group_span $text {pin\("scan_mode"\)\s*\{}] start end
set text [string replace $text $start $end $mode_pin]
regexp -indices {\n\s*cell\s*\(} $text cell
set at [lindex $cell 0]
set text "[string range $text 0 $at]$templates[string range $text [expr {$at + 1}] end]"

# View with its generator in the first line in place of the writer's own
regsub {^/\*[^\n]*\*/\n} $text {} text
set target [open $::env(VIEW_LIB) w]
puts $target "/* fps_engine timing view at $corner, written by flow/timing_view.tcl from the final layout; do not edit */"
puts -nonewline $target $text
close $target
file delete $model $mode_model
puts "view: $::env(VIEW_LIB)"
