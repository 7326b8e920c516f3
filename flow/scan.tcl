# Scan flop insertion
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

# Test enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Swap each plain flop for its scan twin of the same size and threshold
# SDFHx* has D, CLK and QN like DFFHQNx*, plus SE and SI. Until the chains are stitched, SI
# reads the flop's own QN, so that no input floats and QN carries the load of its chain neighbour.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open every clock gate in shift
# Inferred gates come out of synthesis with SE tied low; their tie cells go once unread.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr rewired
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
    }
}
puts "scan: $rewired clock gates given scan_en"

# Flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        puts "scan: no scan twin for [$inst getName] ($master_name)"
        incr plain
    }
}
if {$plain > 0} {
    error "scan: $plain flops have no scan twin"
}

write_db $::env(STAGE_DB)
