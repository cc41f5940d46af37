# The ECO's scripts call these for the steps that the router does with
# commands of its own.

# Changes the design until registers, blocks and ports get the signals of
# the netlist in the file, keeping the cells that still serve. New cells get
# a place nearby, not a legal one. Returns the number of nets changed.
proc take_netlist {file} {
    update_netlist $file
}

# Opens a session of edits on the routed design, before the edits.
proc begin_edits {} {
    follow_edits
}

# Places the cells that changed, with fillers taken out where they need
# room, routes the nets that changed, globally and in detail, and extracts.
# Returns a dict of overflow, setup, hold, tns and violations.
proc follow_routed_edits {rules route_args} {
    follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $rules]
}
