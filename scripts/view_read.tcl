# Hand-off abstract and timing view in a fresh session, at one corner
# Environment: VIEW_CORNER, HANDOFF_LEF, HANDOFF_LIB, HANDOFF_SDC (functional), WRAPPER_NETLIST, VIEW_TABLE.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corner $::env(VIEW_CORNER)
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set failures 0

proc fail {message} {
    puts "view read: FAIL, $message"
    incr ::failures
}

# Kit libraries of the corner and the block's view
# The kit's buffers drive the ports and the macros' views carry the constraints' derates.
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
read_liberty $::env(HANDOFF_LIB)

# Technology, the block's abstract and the wrapper around it
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(WRAPPER_NETLIST)
link_design fps_engine_wrapper

# Instance on the abstract, every signal pin connected
set block [ord::get_db_block]
set instance [$block findInst u_engine]
if {$instance eq "NULL"} {
    fail "the wrapper has no instance u_engine"
    exit 1
}
set master [$instance getMaster]
puts "view read: u_engine on [$master getName], class [$master getType],\
    [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um"
if {![$master isBlock]} {
    fail "[$master getName] is no block"
}
set signal_pins 0
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[$iterm getNet] eq "NULL"} {
        fail "pin [$mterm getName] of the abstract has no net in the wrapper"
    }
}

# Every pin of the abstract in the view, with the same direction
set cells [get_lib_cells -quiet fps_engine_$corner/fps_engine]
if {[llength $cells] != 1} {
    fail "no cell fps_engine in library fps_engine_$corner"
    exit 1
}
set linked [get_lib_cells -of_objects [get_cells u_engine]]
if {[get_full_name $linked] ne [get_full_name $cells]} {
    fail "u_engine links to [get_full_name $linked], not to the view at $corner"
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set port [get_lib_pins -quiet fps_engine_$corner/fps_engine/$name]
    if {[llength $port] != 1} {
        fail "pin $name of the abstract is not in the view"
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[get_property $port direction] ne $direction} {
        fail "pin $name is $direction in the abstract and [get_property $port direction] in the view"
    }
}
puts "view read: $signal_pins signal pins of the abstract, all in the view at $corner"

# Port slack through the view under the hand-off constraints, derates included
set ::timing_corner $corner
read_sdc $::env(HANDOFF_SDC)
source [file join [file dirname [info script]] .. flow slack_table.tcl]
set out [open $::env(VIEW_TABLE) w]
puts $out "corner\t$corner"
write_slacks $out [file rootname $::env(VIEW_TABLE)].ports.sdc
close $out
puts "view read: through the view at $corner, worst setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
if {$failures} {
    exit 1
}
