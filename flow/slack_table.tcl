# Slack table of a timing session

# Worst slack, then each port's worst slack and the clocks of its port delays, in ps
proc write_slacks {out scratch} {
    puts $out "worst\tsetup\t[format %.4f [worst_slack -max]]"
    puts $out "worst\thold\t[format %.4f [worst_slack -min]]"

    # Read the port delays back as the timer holds them
    write_sdc -no_timestamp $scratch
    set source [open $scratch]
    set clocks {}
    foreach line [split [read $source] "\n"] {
        if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
            $line -> side clock ports]} continue
        foreach port $ports {
            if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
                dict lappend clocks $port $clock
            }
        }
    }
    close $source

    set lines {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set delay_clocks [expr {[dict exists $clocks $name] ? [join [dict get $clocks $name] ,] : "-"}]
        lappend lines [join [list port $name [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min] $delay_clocks] \t]
    }
    puts $out [join [lsort -dictionary $lines] \n]
}
