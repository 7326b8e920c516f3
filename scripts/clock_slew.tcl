# Clock pin slew at one corner and mode
# Environment: CHECK_DEF, CHECK_SPEF, CHECK_SDC, CHECK_CORNER (SS, TT or FF), CHECK_MODE (func or shift).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "clock slew $mode $corner"
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Limit on clock paths, as the constraints set it
# The last set_max_transition -clock_path line wins, as it does in timing. A line whose value is
# not a plain number fails the check, because the limit it sets can't be read here.
set source [open $::env(CHECK_SDC)]
set text [read $source]
close $source
set limit ""
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
    if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?(\d+(?:\.\d+)?)\s} "$line " -> limit]} {
        puts "$label: FAIL, can't read the limit from: [string trim $line]"
        exit 1
    }
}
if {$limit eq ""} {
    puts "$label: FAIL, $::env(CHECK_SDC) sets no set_max_transition -clock_path"
    exit 1
}
puts "$label: limit $limit ps from $::env(CHECK_SDC)"

# Parasitics of this layout
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
    puts "$label: FAIL, no parasitics at $spef"
    exit 1
}
if {[file mtime $spef] < [file mtime $::env(CHECK_DEF)]} {
    puts "$label: FAIL, $spef is older than $::env(CHECK_DEF)"
    exit 1
}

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
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $spef
puts "$label: layout, constraints and parasitics read"

# Registers and macros end the walk
set block [ord::get_db_block]
set sinks [dict create]
foreach cell [all_registers] {
    dict set sinks [get_full_name $cell] 1
}

# Every pin of the clock trees, from the clock ports through buffers, inverters, gates and muxes
set pins [dict create]
set nets {}
foreach port {clk ring_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "$label: FAIL, no net on the port $port"
        exit 1
    }
    lappend nets [$term getNet]
}
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        dict set pins "$name/[[$iterm getMTerm] getName]" 1
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isBlock] || [dict exists $sinks [get_full_name [get_cells $name]]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set pins [dict keys $pins]

# Every register and macro clock pin must be on the walk
set walked [dict create]
foreach name $pins {
    dict set walked [get_full_name [get_pins $name]] 1
}
set register_pins 0
foreach clock {clk ring_clk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        if {![dict exists $walked [get_full_name $pin]]} {
            puts "$label: FAIL, the walk misses the clock pin [get_full_name $pin] of $clock"
            exit 1
        }
        incr register_pins
    }
}
if {$register_pins == 0} {
    puts "$label: FAIL, no register clock pins on clk or ring_clk"
    exit 1
}
puts "$label: [llength $pins] clock pins, $register_pins of them on registers and macros"

# Worst slew over those pins
set slews {}
foreach name $pins {
    set pin [get_pins $name]
    set worst ""
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
            set worst $slew
        }
    }
    if {$worst eq ""} {
        puts "$label: FAIL, no slew at $name"
        exit 1
    }
    lappend slews [list $name $worst]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach item $slews {
    if {[lindex $item 1] > $limit} {
        incr over
    }
}

# Worst pins, and every pin over the limit up to twenty
set shown [expr {max(3, min($over, 20))}]
foreach item [lrange $slews 0 [expr {$shown - 1}]] {
    puts [format "  %7.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
lassign [lindex $slews 0] worst_pin worst
puts [format "%s: worst %.1f ps at %s" $label $worst $worst_pin]
puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $mode $corner $worst]
if {$over > 0} {
    puts "$label: FAIL, over the limit of $limit ps at $over of [llength $slews] pins"
    exit 1
}
puts [format "%s: PASS, %.1f ps within %s ps" $label $worst $limit]
