# Power estimate on the workload
# Environment: POWER_DEF or POWER_DB, POWER_ACTIVITY, POWER_TABLE; optional POWER_SPEF,
# POWER_SDC, POWER_CLOCK_TABLE, POWER_NETLIST, POWER_THREADS.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set repository [file dirname [file dirname [file normalize [info script]]]]
set started [clock seconds]

proc progress {message} {
    global started
    puts [format "power: %4d s  %s" [expr {[clock seconds] - $started}] $message]
    flush stdout
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs must exist before the long reads
foreach name {POWER_ACTIVITY POWER_TABLE} {
    if {[setting $name] eq ""} {
        error "power: $name is not set"
    }
}
set design_file [setting POWER_DB [setting POWER_DEF]]
set sdc_file [setting POWER_SDC $repository/constraints/fps_engine.func.sdc]
set spef_file [setting POWER_SPEF]
foreach file [list $design_file $sdc_file [setting POWER_ACTIVITY] $spef_file] {
    if {$file ne "" && ![file readable $file]} {
        error "power: cannot read $file"
    }
}
if {$design_file eq ""} {
    error "power: set POWER_DEF or POWER_DB"
}
set_thread_count [setting POWER_THREADS 4]

# Typical libraries
# Power is taken at TT, the corner of the workload figure; the macros have a typical view only.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}

# Macro views with the read data as a combinational output
# The kit times rd_out from clk as a rising_edge arc, and the timer then drops any activity set on
# rd_out, so the read data would draw no switching power and pass none on. A copy of each view
# with that arc combinational is read in its place, from the folder of the table.
set work_dir [file dirname [file normalize [setting POWER_TABLE]]]
foreach macro $macro_cells {
    set source [open $lib_dir/$macro.lib]
    set text [read $source]
    close $source
    set changed [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
    if {$changed != 1} {
        error "power: $macro.lib has $changed rising_edge arcs where one on rd_out was expected"
    }
    set copy [open $work_dir/$macro.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $work_dir/$macro.lib
}

# Layout views and database
if {[setting POWER_DB] ne ""} {
    read_db $design_file
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $lef_dir/$macro.lef
    }
    read_def $design_file
}
progress "read $design_file"

# Functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
progress "read $sdc_file"

# Parasitics, the best that the stage has
# A routed database comes with its extracted SPEF. Without one, the global routes that a database
# holds give the wire lengths, else placement does. A DEF carries no global routes, and OpenROAD
# estimates nothing from a guide file, so a global-route estimate needs the stage's database.
set block [ord::get_db_block]
set has_routes 0
if {$spef_file eq ""} {
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} {
            set has_routes 1
            break
        }
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} elseif {$has_routes} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
progress "parasitics $parasitics"

# Workload activity
# Each line gives a pin or port by its hierarchical name, with dots, and its transitions per second
# and duty. The loop at the end of the file is left unread, because it calls the sign-off's own
# commands.
set activity_file [setting POWER_ACTIVITY]
set source [open $activity_file]
set line_number 0
array set activity {}
while {[gets $source line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        if {![string is double -strict $rate] || ![string is double -strict $duty]} {
            error "power: $activity_file line $line_number has no number pair: $line"
        }
        set activity([subst -nocommands -novariables $name]) [list $rate $duty]
    } elseif {[string match "foreach *" $line]} {
        break
    } elseif {[string trim $line] ne ""} {
        error "power: $activity_file line $line_number not understood: $line"
    }
}
close $source
if {[array size activity] == 0} {
    error "power: $activity_file holds no activity"
}
progress "[array size activity] activities in $activity_file"

# Name of a pin or port as the activity file writes it
proc activity_name {object} {
    set name [string map {\\ {}} [get_full_name $object]]
    set divider [string last / $name]
    if {$divider < 0} {
        return $name
    }
    return "[string range $name 0 [expr {$divider - 1}]].[string range $name [expr {$divider + 1}] end]"
}

# Apply it in transitions per ns
# A clock gate copied into a tap column (<gate>_column<N>) is not in a netlist older than the
# tree; it shares its original's enable and clock, so it takes the original's activity. Pins with no
# entry keep the activity that the timer propagates from the annotated pins.
set_cmd_units -time ns
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}
set ports_set 0
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[get_property $port direction] ne "input" || $name in $clock_ports || ![info exists activity($name)]} {
        continue
    }
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    incr ports_set
}
set annotated 0
set copied 0
set left {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    set name [activity_name $pin]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        incr annotated
    } elseif {[regexp {^(.*)_column\d+(\.[^.]+)$} $name -> gate pin_name]
              && [info exists activity($gate$pin_name)]
              && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lassign $activity($gate$pin_name) rate duty
        incr copied
    } else {
        lappend left $name
        continue
    }
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
}
progress "activity set on $ports_set ports and $annotated pins, copied to $copied pins of gate copies,\
    [llength $left] pins propagated"
foreach name [lrange [lsort $left] 0 9] {
    puts "power: propagated, for example $name"
}

# Refuse an activity file of another design
# A stage before the routed repair lacks some of the final cells, but nine pins in ten still match.
set matched [expr {$annotated + $copied}]
if {$matched < 0.9 * ($matched + [llength $left])} {
    error "power: only $matched of [expr {$matched + [llength $left]}] pins are in $activity_file"
}

# Totals
report_power -digits 4
progress "power computed"

# Per-instance table
set scene [sta::cmd_scene]
proc write_table {file instances} {
    global scene
    set table [open $file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $instances {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [concat [list $name [get_property $inst ref_name]] [sta::instance_power $inst $scene]] \t]
    }
    close $table
}
set instances [get_cells *]
write_table [setting POWER_TABLE] $instances
progress "[llength $instances] instances written to [setting POWER_TABLE]"

# Connectivity of this database for the grouping
if {[setting POWER_NETLIST] ne ""} {
    write_verilog [setting POWER_NETLIST]
    progress "netlist written to [setting POWER_NETLIST]"
}

# Flip-flops with their clock pins alone
# Every other pin of a flip-flop keeps its duty with no transitions, so the flip-flop's internal power
# is what its clock pin draws, under the same state probabilities. The duties are read before any is
# set, because each change makes the timer propagate the activities again.
if {[setting POWER_CLOCK_TABLE] ne ""} {
    set flops {}
    set quiet {}
    foreach inst $instances {
        if {![regexp {^(SDFH|DFF|DLL)} [get_property $inst ref_name]]} continue
        lappend flops $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                lappend quiet $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
    foreach {pin duty} $quiet {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    write_table [setting POWER_CLOCK_TABLE] $flops
    progress "[llength $flops] flip-flops with clock activity alone written to [setting POWER_CLOCK_TABLE]"
}
