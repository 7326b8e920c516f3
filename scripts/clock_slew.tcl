# Clock pin slew at one corner
# Environment: CHECK_DEF, CHECK_SPEF, CHECK_SDC, CHECK_CORNER (SS, TT or FF).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(CHECK_CORNER)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Limit on clock paths, as the constraints set it
set source [open $::env(CHECK_SDC)]
set text [read $source]
close $source
set limit ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s(\d+(\.\d+)?)\s} "$line " -> value]} {
        set limit $value
    }
}
if {$limit eq ""} {
    puts "clock slew $corner: the constraints set no set_max_transition -clock_path, so there is no limit to hold"
    puts "FIGURE clock_slew_limit_ps none"
    exit 0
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
read_spef $::env(CHECK_SPEF)

# Every pin of the clock trees, from the clock ports through buffers, inverters and gates
set block [ord::get_db_block]
set pins {}
set nets {}
foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal]} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
}

# Worst slew over those pins
set worst 0.0
set worst_pin ""
foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
puts "clock slew $corner: [llength [lsort -unique $pins]] clock pins, worst at $worst_pin"
puts [format "FIGURE clock_slew_%s_ps %.1f" $corner $worst]
if {$worst > $limit} {
    puts [format "clock slew $corner: FAIL, %.1f ps over the limit of %s ps" $worst $limit]
    exit 1
}
puts [format "clock slew $corner: PASS, %.1f ps within %s ps" $worst $limit]
