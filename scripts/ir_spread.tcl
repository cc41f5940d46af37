# Static drop of the routed top with each slice's current taken in along its
# supply pins, cut into segments of one M8 pitch, instead of at the middle of
# each pin piece as sign-off takes it. Instance power comes from sign-off's
# power report of the top, plus the SRAM figure of the limits, and each slice
# draws the power of its own sign-off run. The feed points are those of
# signoff/lock_coordinator.toml, and the supply is the kit's nominal 0.7 V.
# FEED_WEST_OF keeps only the feed points west of that x, in um.
package require json
set level lock_coordinator
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set config signoff/$level.toml
set limits signoff/$level.limits.toml
set segment_length [expr {[info exists ::env(SEGMENT)] ? $::env(SEGMENT) : 5.4}]
source build/kit/kit.tcl
source flow/$level.tcl

proc fail {message} {
    puts "IR FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} { fail "missing $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SLICE ABSTRACT WITH CUT SUPPLY PINS
# A run-time copy in build/, read in place of the flow's abstract.
set abstract [read_text build/lock_slice/lock_slice.lef]
set cut_lef build/$level/ir_spread_slice.lef
set out [open $cut_lef w]
set supply 0
set cut_pins 0
foreach line [split $abstract \n] {
    if {[regexp {^\s*USE (POWER|GROUND)} $line]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$y1 - $y0 < $x1 - $x0} { fail "supply pin at ($x0, $y0) is not upright" }
        for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + $segment_length}]} {
            set top [expr {min($y + $segment_length, $y1)}]
            puts $out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y $x1 $top]
        }
        incr cut_pins
        continue
    }
    puts $out $line
}
close $out
if {$cut_pins == 0} { fail "no supply pin found in the slice's abstract" }
puts "IR supply pin pieces of the slice cut into $segment_length um segments: $cut_pins"

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
read_lef $cut_lef
read_def build/$level/10_final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The platform's values per um at each layer's minimum width, and per cut.
# M8 and M9, which the platform leaves out, take M7's sheet resistance.
set rc [read_text build/kit/setRC.tcl]
set layers 0
foreach {match kind name ohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "no layer $name in the technology" }
    set value [expr {$ohms * 1000.0}]
    if {$kind eq "layer"} { set value [expr {$value * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}] }
    $layer setResistance $value
    set sheet($name) $value
    incr layers
}
if {![info exists sheet(M7)]} { fail "no resistance for M7 in build/kit/setRC.tcl" }
foreach name {M8 M9} { [$tech findLayer $name] setResistance $sheet(M7) }
puts "IR layer resistances set: $layers, M8 and M9 at [format %.3f $sheet(M7)] ohm a square"

# INSTANCE POWER
set sram_mw {}
foreach {match master mw} [regexp -all -inline {macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read_text $limits]] {
    dict set sram_mw $master $mw
}
set report [json::json2dict [read_text $signoff_out/lock_slice/report.json]]
if {![dict exists $report figures power_mw]} { fail "no power_mw in the slice's sign-off report" }
set slice_w [expr {[dict get $report figures power_mw] / 1000.0}]
set watts {}
set rows 0
foreach line [lrange [split [read_text $signoff_out/$level/power/instances.tsv] \n] 1 end] {
    if {$line eq ""} continue
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} { fail "unparsed power line: $line" }
    dict set watts $name $total
    incr rows
}
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set powered 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "lock_slice"} {
        set power $slice_w
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        if {[dict exists $sram_mw $master]} { set power [expr {$power + [dict get $sram_mw $master] / 1000.0}] }
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
    incr powered
}
if {$powered < $rows} { fail "$powered instances powered of $rows in the power report" }
puts [format "IR instances powered: %d, %.1f mW, each slice %.2f mW" $powered [expr {$total * 1000}] [expr {$slice_w * 1000}]]

# FEED POINTS AND ANALYSIS
set limit [expr {[regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read_text $limits] -> pct] ? $pct : [fail "no ir_drop_pct in $limits"]}]
set dbu [$block getDbUnitsPerMicron]
set status 0
foreach net {VDD VSS} {
    set text [read_text $config]
    set first [string first "sources.$net = \[" $text]
    if {$first < 0} { fail "no feed points for $net in $config" }
    set last [string first "\n\]" $text $first]
    set points [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} [string range $text $first $last]]
    if {![llength $points]} { fail "no feed points for $net in $config" }
    set dbnet [$block findNet $net]
    set wire [odb::dbSWire_create $dbnet ROUTED]
    foreach port [$dbnet getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$dbnet getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $dbnet ${net}_feed] }
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach {match layer x y} $points {
        if {[info exists ::env(FEED_WEST_OF)] && $x >= $::env(FEED_WEST_OF)} continue
        set half [expr {int(0.8 * $dbu)}]
        set cx [expr {int(round($x * $dbu))}]
        set cy [expr {int(round($y * $dbu))}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        incr count
    }
    $pin setPlacementStatus FIRM
    if {!$count} { fail "no feed point left for $net" }
    puts "IR $net feed points: $count"
    set voltages build/$level/ir_spread_$net.csv
    analyze_power_grid -net $net -voltage_file $voltages
    set worst 0.0
    set where ""
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {![string is double -strict $voltage]} { fail "unparsed voltage line: $line" }
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop; set where "$name ($x, $y)" }
    }
    close $channel
    if {$where eq ""} { fail "no voltage in $voltages" }
    set percent [expr {100.0 * $worst / $volts}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status 1 }
    puts [format "IR %s: %s %.3f%% (at most %s), %.1f mV at %s" $net $verdict $percent $limit [expr {$worst * 1000}] $where]
}
exit $status
