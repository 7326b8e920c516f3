# Cells held dont_touch in the final database
read_db $::env(DESIGN_DB)
set out [open $::env(DONT_TOUCH_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out [$inst getName]
        incr count
    }
}
close $out
puts "dont touch: $count cells in $::env(DONT_TOUCH_LIST)"
