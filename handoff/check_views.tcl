set level $::env(LEVEL)
set lef $::env(LEF)
set corners {slow typical fast}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
source build/kit/kit.tcl

set failures 0
proc result {name ok text} {
    global failures level mode
    if {$mode ne "func"} { set name "$mode $name" }
    if {$ok} { puts "HANDOFF $level $name: PASS $text" } else { puts "HANDOFF $level $name: FAIL $text"; incr failures }
}

# PIN PLAN
# Edge, span along the edge in um and layer of each group of pins, as the
# specification gives them (Pins of the views). Supply pins are checked for
# their layer alone.
set plan(lock_slice) {
    {req_valid req_data* req_credit rst_n scan_en test_mode scan_in*} west {0 19.44} M4
    {gnt_valid gnt_data* gnt_credit scan_out*} east {0 19.44} M4
    clk south {30.617 32.617} M3
    {VDD VSS} supply {} M5
}
set plan(lock_coordinator) {
    {hdr_valid hdr_ready hdr_data*} west {0 156.06} M4
    {rsp_valid rsp_ready rsp_data*} east {0 84.24} M4
    {ts_clk ts_rst_n ts_value*} north {326.106 398.466} M3
    clk south {198.233 200.233} M3
    {rst_n scan_en test_mode scan_in* scan_out*} south {132.822 265.644} M3
    {VDD VSS} supply {} M9
}

# VIEWS
read_lef $kit(tech_lef)
foreach file [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $file }
read_lef $lef
define_corners {*}$corners
foreach corner $corners {
    foreach lib $kit(libs,$corner) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner [string map [list @ $corner] $::env(LIBERTY)]
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { puts "HANDOFF $level: FAIL $lef has no macro $level"; exit 1 }
set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]

# LEF AGAINST LIBERTY
# Every signal pin of the abstract is a port of each corner's cell, with the
# same direction, and the other way round.
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
foreach corner $corners {
    set cell [get_lib_cells ${level}${suffix}_$corner/$level]
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} { dict set lib_pins [get_name $pin] [get_property $pin direction] }
    }
    set missing {}
    dict for {name direction} $lef_pins {
        if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} { lappend missing $name }
    }
    dict for {name direction} $lib_pins {
        if {![dict exists $lef_pins $name]} { lappend missing $name }
    }
    result "agreement $corner" [expr {![llength $missing]}] \
        [format "%d pins of the LEF, %d of the Liberty, %d differ%s" [dict size $lef_pins] [dict size $lib_pins] [llength $missing] \
            [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]
}

# PINS AGAINST THE SPECIFICATION
# A signal pin's shapes must touch its edge, lie within its span along it and
# be drawn on its layer.
set counts {}
set faulty {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set group -1
    set index 0
    foreach {patterns edge span layer} $plan($level) {
        foreach pattern $patterns { if {[string match $pattern $name]} { set group $index } }
        incr index
    }
    if {$group < 0} { result "pin $name" 0 "is in no group of the pin plan"; continue }
    lassign [lrange $plan($level) [expr {4 * $group}] [expr {4 * $group + 3}]] patterns edge span layer
    lassign $span low high
    dict incr counts $group
    set faults {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set on [[$box getTechLayer] getName]
            if {$on ne $layer} { lappend faults "on $on" }
            if {$edge eq "supply"} continue
            set x0 [expr {[$box xMin] / $dbu}]
            set x1 [expr {[$box xMax] / $dbu}]
            set y0 [expr {[$box yMin] / $dbu}]
            set y1 [expr {[$box yMax] / $dbu}]
            switch $edge {
                west { set touch [expr {$x0 == 0}]; set along [list $y0 $y1] }
                east { set touch [expr {abs($x1 - $width) < 0.0005}]; set along [list $y0 $y1] }
                south { set touch [expr {$y0 == 0}]; set along [list $x0 $x1] }
                north { set touch [expr {abs($y1 - $height) < 0.0005}]; set along [list $x0 $x1] }
            }
            if {!$touch} { lappend faults "off the $edge edge" }
            if {[lindex $along 0] < $low || [lindex $along 1] > $high} { lappend faults [format "at %.3f to %.3f" {*}$along] }
        }
    }
    if {[llength $faults]} { dict lappend faulty $group "$name [join [lsort -unique $faults] {, }]" }
}
set index 0
foreach {patterns edge span layer} $plan($level) {
    set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
    set bad [expr {[dict exists $faulty $index] ? [dict get $faulty $index] : {}}]
    set place [expr {$edge eq "supply" ? "on $layer" : "on the $edge edge within [join $span { to }] um, $layer"}]
    result "pins [join $patterns { }]" [expr {$count && ![llength $bad]}] \
        "[expr {$count - [llength $bad]}] of $count $place[expr {[llength $bad] ? "; [join [lrange $bad 0 3] {; }]" : ""}]"
    incr index
}

# SHELL
# The level is placed as a macro in a floorplan of its own size with a
# 10 um margin, and timed through its pins at each corner.
read_verilog $::env(SHELL)
link_design ${level}_shell
set margin 10
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]] -site $kit(site)
set instance [[ord::get_db_block] findInst u_$level]
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    foreach side {max min} {
        # The report runs in a procedure of its own, so it is given as a list.
        with_output_to_variable text [list report_checks -corner $corner -path_delay $side -through [get_pins u_$level/*] -digits 1]
        set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set slack }]
        set found [llength $slacks]
        result "shell $corner $side" $found [expr {$found ? "worst slack through u_$level [tcl::mathfunc::min {*}$slacks] ps, budgets from the clock port" : "no path through u_$level"}]
    }
}

set views [expr {$mode eq "func" ? "views" : "$mode views"}]
if {$failures} { puts "HANDOFF FAIL: $failures checks of the $level $views failed"; exit 1 }
puts "HANDOFF PASS: $level $views"
