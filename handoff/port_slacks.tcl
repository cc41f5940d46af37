# Worst setup and hold slack through each port that matches the patterns,
# one line a port, in ps. A side with no path through the port reads INF,
# since the timer gives a port held by case analysis a slack of its own.
proc write_port_slacks {file patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    if {![llength $names]} { puts "HANDOFF FAIL: no port matches $patterns"; exit 1 }
    set out [open $file w]
    foreach name [lsort -dictionary $names] {
        set port [get_ports $name]
        set slacks {}
        foreach {side property} {max slack_max min slack_min} {
            if {[llength [find_timing_paths -through $port -path_delay $side]]} {
                lappend slacks [get_property $port $property]
            } else {
                lappend slacks INF
            }
        }
        puts $out [format "%s %s %s" $name {*}$slacks]
    }
    close $out
}
