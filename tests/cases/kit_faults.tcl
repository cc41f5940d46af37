lassign $argv fault folder
if {$folder eq "" || ![file isfile $folder/kit.tcl]} { puts stderr "usage: tclsh tests/cases/kit_faults.tcl FAULT KIT_DIR"; exit 2 }

proc edit {path from to} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[string first $from $text] < 0} { puts stderr "kit fault: '$from' not found in $path"; exit 2 }
    set channel [open $path w]
    puts -nonewline $channel [string map [list $from $to] $text]
    close $channel
}

switch $fault {
    cell {
        # A buffer that the platform lacks, drawn into the LVT cell LEF as a
        # copy of BUFx12f and put on the clock buffer list
        set lef $folder/lef/asap7sc7p5t_28_L_1x_220121a.lef
        set channel [open $lef]
        set text [read $channel]
        close $channel
        if {![regexp {MACRO BUFx12f_ASAP7_75t_L\n.*?END BUFx12f_ASAP7_75t_L\n} $text block]} { puts stderr "kit fault: no BUFx12f in $lef"; exit 2 }
        set block [string map {BUFx12f_ASAP7_75t_L BUFx16_ASAP7_75t_L} $block]
        edit $lef "END LIBRARY" "$block\nEND LIBRARY"
        edit $folder/kit.tcl "BUFx12f_ASAP7_75t_L\}" "BUFx12f_ASAP7_75t_L BUFx16_ASAP7_75t_L\}"
    }
    layers {
        # Top signals up to M8, past the platform's M7
        edit $folder/kit.tcl "kit(signal_layers,lock_coordinator) {M2 M7}" "kit(signal_layers,lock_coordinator) {M2 M8}"
    }
    dont_use {
        # Scan flops taken off the don't-use list, in both settings files
        foreach name {kit.tcl kit.mk} { edit $folder/$name " SDF* ICG* " " ICG* " }
    }
    unparsed {
        edit $folder/kit.tcl "set kit(slvt_cap)" "kit(slvt_cap) = 0.5\nset kit(slvt_cap)"
    }
    missing {
        file delete $folder/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
    default { puts stderr "kit fault: no fault $fault"; exit 2 }
}
