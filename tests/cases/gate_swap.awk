# The AND at the D pin of u_grant_queue.output_valid, one cycle before
# gnt_valid, becomes an OR. Synthesis gave the gate its name, and a new
# netlist may drop the name or give it to another cell. The swap then stops
# until a gate is chosen again.
BEGIN {
    instance = "_19694_"
    from = "AND2x2_ASAP7_75t_L"
    to = "OR2x2_ASAP7_75t_L"
}

$1 == to { present++ }

$1 == from && $2 == instance {
    $0 = substr($0, 1, index($0, from) - 1) to substr($0, index($0, from) + length(from))
    swapped++
}

{ print }

END {
    if (swapped != 1) {
        print "gate swap: no " from " named " instance > "/dev/stderr"
        exit 1
    }
    if (!present) {
        print "gate swap: the netlist has no " to > "/dev/stderr"
        exit 1
    }
}
