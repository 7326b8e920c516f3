# Leakage recovery: netlist and kept cells of the routed design
read_db $::env(DESIGN_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
    $::env(RECOVER_NETLIST)

# Cells held dont_touch, which keep their masters
set out [open $::env(DONT_TOUCH_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out [$inst getName]
        incr count
    }
}
close $out
puts "recover: $count cells held dont_touch"
