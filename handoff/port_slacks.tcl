# Worst setup and hold slack through each port that matches the patterns,
# one line a port, in ps.
proc write_port_slacks {file patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    if {![llength $names]} { puts "HANDOFF FAIL: no port matches $patterns"; exit 1 }
    set out [open $file w]
    foreach name [lsort -dictionary $names] {
        set port [get_ports $name]
        puts $out [format "%s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $out
}
