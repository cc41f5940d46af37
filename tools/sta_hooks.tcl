# Commands of the place-and-route tool that the own timing scripts call.

# The register pins and ports that the ports reach forward, and those that
# reach them back.
proc endpoints_from {ports} {
    get_fanout -from $ports -endpoints_only -flat
}

proc startpoints_to {ports} {
    get_fanin -to $ports -startpoints_only -flat
}
