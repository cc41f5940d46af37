lassign $argv level sdc out blocks
set rtl [lrange $argv 4 end]
source build/kit/kit.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $kit(libs,slow) { read_liberty $lib }
# Hardened blocks are black boxes with the timing view of their placement.
set boxes {}
foreach name $blocks {
    read_liberty build/$name/${name}_slow.lib
    lappend boxes -blackbox $name
}
set_dont_use $kit(dont_use)
read_lef $kit(tech_lef)
read_lef {*}$kit(cell_lefs) {*}$kit(macro_lefs)
foreach name $blocks { read_lef build/$name/$name.lef }

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the
# register-by-register checks pair them. Synchronizers stay modules of their
# own until the netlist is written, which lets the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -ports lock_sync*

# DESIGN
read_rtl -top $level {*}$boxes {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out
synthesize -effort high -stages $out/1_synth.stages
report_results > $out/1_synth.results.txt
report_cell_usage -flat > $out/1_synth.cells.txt
report_checks -path_count 20 > $out/1_synth.paths.txt
write_register_record -flat $out/1_synth.registers.tsv

# SLVT CAP
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
set slvt [llength [get_cells -filter "ref_name =~ *$kit(slvt_suffix)"]]
puts [format "SLVT share: %d of %d cells, %.1f%% (cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $kit(slvt_cap)}]]
if {$slvt > $kit(slvt_cap) * $cells} {
    puts "SYNTHESIS FAIL: SLVT share over the cap"
    exit 1
}

# NETLISTS
write_netlist $out/1_synth.hier.v
set names {}
set netlist [open $out/1_synth.hier.v]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*lock_sync\S*\s+\\?(\S+)\s*\(} $line -> name]} { lappend names $name }
}
close $netlist
set list [open $out/1_synth.sync.txt w]
puts -nonewline $list [join [concat $names {}] \n]
if {[llength $names]} { puts $list "" }
close $list
write_netlist -flat -paths $out/1_synth.v
