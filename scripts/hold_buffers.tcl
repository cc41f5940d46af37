set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
set out $::env(OUT)
source build/kit/kit.tcl
source flow/$level.tcl
set dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
if {![file isfile $dir/$stage.def]} { puts "HOLD FAIL: missing $dir/$stage.def"; exit 1 }
read_def $dir/$stage.def
set block [ord::get_db_block]

proc passes {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc leaf {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "-" }
    [$iterm getNet] getName
}

# A pin as kind, name and leaf clock net. Kinds: port, flop, gate_enable, block, macro, gate.
proc describe {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin"
    if {[$master isBlock]} {
        global flow
        set kind [expr {[$master getName] eq $flow(macro_master) ? "macro" : "block"}]
        return [list $kind $name -]
    }
    if {[regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]]} { return [list flop $name [leaf $inst]] }
    if {[string match ICG* [$master getName]]} { return [list gate_enable $name -] }
    return [list gate $name -]
}

# Sources behind a net, through buffers and inverters.
proc sources {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName] -]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list [list none [$net getName] -]] }
        set inst [$driver getInst]
        if {![passes $inst]} { return [list [describe $driver]] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list [list none [$inst getName] -]] }
    }
    return [list [list none [$net getName] -]]
}

# Endpoints ahead of a net, through buffers and logic gates.
proc sinks {net {depth 0}} {
    global seen
    set found {}
    if {[info exists seen([$net getName])]} { return {} }
    set seen([$net getName]) 1
    if {$depth > 16} { return [list [list none [$net getName] -]] }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] -] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set description [describe $iterm]
        if {[lindex $description 0] ne "gate"} {
            lappend found $description
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend found {*}[sinks [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# BUFFERS
set file [open $out w]
puts $file "buffer\tmaster\tsource\tsinks"
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set source [sources [[$inst findITerm A] getNet]]
    array unset seen
    set ahead [sinks [[$inst findITerm Y] getNet]]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] [join [lindex $source 0] ,] \
        [join [lmap item $ahead { join $item , }] " "]] \t]
    incr count
}
close $file
puts "HOLD buffers: $count of $level at $stage, in $out"
