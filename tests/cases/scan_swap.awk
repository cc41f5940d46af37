# The SI nets of two flops of one chain, named by place in the chain walk's
# order list, traded in a copy of the netlist. Reads the list, then the
# netlist twice: first for the nets, then to print it.
FNR == 1 { pass++ }

pass == 1 && $1 == chain && $2 == first { name[1] = $3 }
pass == 1 && $1 == chain && $2 == second { name[2] = $3 }

pass > 1 && /^ [A-Za-z]/ && $1 !~ /^(wire|input|output|inout)$/ { instance = $2 }

pass > 1 && (instance == name[1] || instance == name[2]) && index($0, ".SI(") {
    start = index($0, ".SI(") + 4
    rest = substr($0, start)
    net = substr(rest, 1, index(rest, ")") - 1)
    slot = instance == name[1] ? 1 : 2
    if (pass == 2) {
        si[slot] = net
    } else {
        $0 = substr($0, 1, start - 1) si[3 - slot] substr(rest, length(net) + 1)
        swapped++
    }
}

pass == 3 { print }

END {
    if (swapped != 2) {
        print "scan swap: flops " first " and " second " of chain " chain " not found" > "/dev/stderr"
        exit 1
    }
}
