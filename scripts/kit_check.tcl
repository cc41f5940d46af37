set folder [lindex $argv 0]
if {$folder eq ""} { puts "KIT FAIL: usage: tclsh scripts/kit_check.tcl KIT_DIR"; exit 1 }
if {![info exists env(FLOW_HOME)]} { puts "KIT FAIL: FLOW_HOME is not set"; exit 1 }
set platform [file join $env(FLOW_HOME) platforms asap7]

set failures 0
proc result {name ok text} {
    global failures
    if {$ok} { puts "KIT $name: PASS $text" } else { puts "KIT $name: FAIL $text"; incr failures }
}

# A missing file or an unreadable line ends the check at once.
proc stop {text} {
    puts "KIT FAIL: $text"
    exit 1
}

proc slurp {path {binary 0}} {
    if {![file isfile $path]} { stop "missing $path" }
    set channel [open $path]
    if {$binary} { fconfigure $channel -translation binary }
    set text [read $channel]
    close $channel
    return $text
}

proc inside {path folder} {
    string equal -length [string length [file normalize $folder]/] [file normalize $folder]/ [file normalize $path]
}

# PLATFORM SETTINGS
# Only the top-level exports of config.mk count. Settings inside a
# conditional are options of the platform, not its defaults.
set text [string map [list "\\\n" " "] [slurp $platform/config.mk]]
set depth 0
foreach line [split $text \n] {
    if {[regexp {^\s*if(n)?(eq|def)\M} $line]} { incr depth; continue }
    if {[regexp {^\s*endif\M} $line]} { incr depth -1; continue }
    if {$depth || ![regexp {^export\s+(\w+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$} $line -> name operator value]} continue
    switch -- $operator {
        += { append make($name) " $value" }
        ?= { if {![info exists make($name)]} { set make($name) $value } }
        default { set make($name) $value }
    }
}
foreach name {DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_SITE
        TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT FILL_CELLS_T} {
    if {![info exists make($name)]} { stop "no $name in $platform/config.mk" }
}

# PLATFORM CELLS AND LAYERS
proc macros {path} {
    set names {}
    foreach line [split [slurp $path] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend names $name }
    }
    return $names
}
foreach path [glob -directory $platform/lef asap7sc7p5t_28_*_1x_220121a.lef] {
    regexp {_28_([A-Z]+)_1x} [file tail $path] -> tag
    set flavour_cells($tag) [macros $path]
}
set layers {}
set layer ""
foreach line [split [slurp $platform/lef/asap7_tech_1x_201209.lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        if {$type eq "ROUTING"} { lappend layers $layer }
        set layer ""
    }
}
if {![llength $layers]} { stop "no routing layer in the platform's technology LEF" }
foreach line [split [slurp $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef] \n] {
    if {[regexp {^SITE\s+(\S+)} $line -> site_name]} continue
    if {[info exists site_name] && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> site_width site_height]} break
}
if {![info exists site_height]} { stop "no site size in the platform's cell LEF" }

# KIT SETTINGS
set lines 0
set number 0
foreach line [split [slurp $folder/kit.tcl] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![info complete $line] || [catch {llength $line} words] || $words != 3 || [lindex $line 0] ne "set"
            || ![regexp {^kit\(([^()]+)\)$} [lindex $line 1] -> key]} {
        stop "kit.tcl line $number not understood: [string range $line 0 80]"
    }
    if {[info exists kit($key)]} { stop "kit.tcl sets kit($key) twice" }
    set kit($key) [lindex $line 2]
    incr lines
}
foreach key {dir tech_lef cell_lefs macro_lefs libs,slow libs,typical libs,fast dont_use clock_buffers clock_root
        slvt_cap slvt_suffix site row_height tap_cell fill_cells scan_twins} {
    if {![info exists kit($key)]} { stop "kit.tcl sets no kit($key)" }
}
set flavours {}
foreach path $kit(cell_lefs) {
    if {![regexp {_28_([A-Z]+)_1x} [file tail $path] -> tag] || ![info exists flavour_cells($tag)]} { stop "$path is no cell LEF of the platform" }
    lappend flavours $tag
}
set cells {}
foreach tag $flavours { lappend cells {*}$flavour_cells($tag) }
foreach path $kit(macro_lefs) {
    set name [file tail $path]
    lappend cells {*}[macros $platform/lef/$name]
}
proc platform_cell {name} { expr {$name in $::cells} }
proc held {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
proc vt_forms {template} {
    lmap tag $::flavours { string map [list {$(PRIMARY_VT_TAG)} $tag] $template }
}

# FILES
# Every file is a copy of one platform file. Each SRAM view is the platform's
# one typical view under a library name of its own corner.
set named {}
foreach key [array names kit] {
    if {[regexp {^(tech_lef|cell_lefs|macro_lefs|libs,.*|cell_gds|lyt|rc|rcx_rules|tracks)$} $key]} {
        foreach path $kit($key) { dict set named [file normalize $path] $key }
    }
}
set files {}
set pending [list $folder]
while {[llength $pending]} {
    set pending [lassign $pending directory]
    foreach path [glob -nocomplain -directory $directory *] {
        if {[file isdirectory $path]} { lappend pending $path } else { lappend files $path }
    }
}
set compared 0
set renamed 0
foreach path [lsort $files] {
    set tail [file tail $path]
    if {$tail in {kit.tcl kit.mk}} continue
    set relative [string range [file normalize $path] [string length [file normalize $folder]/] end]
    if {![dict exists $named [file normalize $path]]} {
        result file:$relative 0 "added: named by no setting of kit.tcl"
        continue
    }
    set source ""
    set library ""
    if {$tail eq "tracks.tcl"} {
        set source $platform/openRoad/make_tracks.tcl
    } elseif {[regexp {^(.+)_(slow|typical|fast)\.lib$} $tail -> base role] && [file isfile $platform/lib/NLDM/$base.lib]} {
        set source $platform/lib/NLDM/$base.lib
        set library ${base}_$role
    } else {
        set found {}
        foreach directory {lef lib/NLDM gds KLayout openRoad .} {
            if {[file isfile $platform/$directory/$tail]} { lappend found $platform/$directory/$tail }
        }
        if {[llength $found] != 1} { result file:$relative 0 "added: [llength $found] platform files of that name"; continue }
        set source [lindex $found 0]
    }
    set original [slurp $source 1]
    if {$library ne ""} {
        if {[regsub {library\s*\(\s*[^)\s]+\s*\)} $original "library($library)" original] != 1} {
            result file:$relative 0 "no library name in $source"
            continue
        }
    }
    set copy [slurp $path 1]
    incr compared
    if {$library ne ""} { incr renamed }
    if {$original eq $copy} continue

    # What the copy adds or lacks, by cell
    set pattern ""
    if {[string match *.lef $tail]} { set pattern {(?n)^MACRO\s+(\S+)} }
    if {[regexp {\.lib(\.gz)?$} $tail -> packed]} {
        set pattern {cell\s*\(\s*"?([^")\s]+)"?\s*\)}
        if {$packed ne ""} {
            if {[catch {zlib gunzip $original} original] || [catch {zlib gunzip $copy} copy]} { result file:$relative 0 "differs, and does not unpack"; continue }
        }
    }
    set text "differs from $source"
    if {$pattern ne ""} {
        set before [lmap {match name} [regexp -all -inline $pattern $original] { set name }]
        set after [lmap {match name} [regexp -all -inline $pattern $copy] { set name }]
        set added [lmap name $after { if {$name in $before} continue; set name }]
        set lacking [lmap name $before { if {$name in $after} continue; set name }]
        if {[llength $added]} { append text ", adds cell [join $added {, }]" }
        if {[llength $lacking]} { append text ", lacks cell [join $lacking {, }]" }
    }
    result file:$relative 0 $text
}
foreach path [dict keys $named] {
    if {![file isfile $path]} { stop "kit([dict get $named $path]) names $path, which is missing" }
    if {![inside $path $folder]} { result [dict get $named $path] 0 "$path lies outside $folder" }
}
result files [expr {$compared > 0}] "$compared files are the platform's byte for byte ($renamed SRAM views renamed per corner)"

# CORNERS
foreach {role corner} {slow SS typical TT fast FF} {
    set ok [expr {[info exists kit(corner,$role)] && $kit(corner,$role) eq $corner}]
    foreach path $kit(libs,$role) {
        set tail [file tail $path]
        if {![string match *_${corner}_* $tail] && ![string match *_$role.lib $tail]} { set ok 0 }
    }
    result corner:$role $ok "[llength $kit(libs,$role)] libraries, all of corner $corner"
}

# DON'T-USE LIST
set platform_list $make(DONT_USE_CELLS)
set dropped [lmap pattern $platform_list { if {$pattern in $kit(dont_use)} continue; set pattern }]
set idle [lmap pattern $kit(dont_use) {
    set hits 0
    foreach name $cells { if {[string match $pattern $name]} { incr hits; break } }
    if {$hits} continue
    set pattern
}]
set by_platform 0
set by_kit 0
foreach name $cells {
    if {[held $name $platform_list]} { incr by_platform }
    if {[held $name $kit(dont_use)]} { incr by_kit }
}
set text [format "the platform's %d patterns kept, %d added; %d of %d cells out of use, %d by the platform's list" \
    [expr {[llength $platform_list] - [llength $dropped]}] [expr {[llength $kit(dont_use)] - [llength $platform_list] + [llength $dropped]}] \
    $by_kit [llength $cells] $by_platform]
if {[llength $dropped]} { set text "drops the platform's [join $dropped {, }]" }
if {[llength $idle]} { append text "; [join $idle {, }] match no cell" }
result dont_use [expr {![llength $dropped] && ![llength $idle]}] $text

# NAMED CELLS
# Cells that the flow picks itself must be usable on the platform. Cells
# that only the RTL instantiates or the scan swap puts in may be on the
# platform's list, and must then stay on the kit's.
proc named_cells {key names placed {label ""}} {
    global kit make
    set bad {}
    foreach name $names {
        if {![platform_cell $name]} { lappend bad "$name is not a cell of the platform"; continue }
        if {$placed && [held $name $make(DONT_USE_CELLS)]} { lappend bad "$name is on the platform's don't-use list" }
        if {!$placed && [held $name $make(DONT_USE_CELLS)] && ![held $name $kit(dont_use)]} { lappend bad "$name leaves the platform's don't-use list" }
    }
    if {$label eq ""} { set label [join $names {, }] }
    result $key [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "the platform's $label"}]
}
named_cells clock_buffers $kit(clock_buffers) 1
if {$kit(clock_root) ni $kit(clock_buffers)} { result clock_root 0 "$kit(clock_root) is not on the clock buffer list" }
named_cells clock_root [list $kit(clock_root)] 1
if {[info exists kit(clock_gates)]} { named_cells clock_gates $kit(clock_gates) 0 }
set twins {}
foreach {plain scan} $kit(scan_twins) {
    foreach tag $flavours { lappend twins ${plain}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag }
}
named_cells scan_twins $twins 0 "[join [dict keys $kit(scan_twins)] {, }] and their scan twins in [join $flavours {, }]"
set allowed [vt_forms $make(TAP_CELL_NAME)]
result tap_cell [expr {$kit(tap_cell) in $allowed && [platform_cell $kit(tap_cell)]}] "$kit(tap_cell), the platform's tap for one of [join $flavours {, }]"
foreach {key name} {tie_high TIEHI_CELL_AND_PORT tie_low TIELO_CELL_AND_PORT} {
    if {![info exists kit($key)]} continue
    result $key [expr {$kit($key) in [vt_forms $make($name)] && [platform_cell [lindex $kit($key) 0]]}] "$kit($key), as the platform's $name"
}
set fill {}
foreach base $make(FILL_CELLS_T) { foreach tag $flavours { lappend fill $base$tag } }
set extra [lmap name $kit(fill_cells) { if {$name in $fill && [platform_cell $name]} continue; set name }]
result fill_cells [expr {![llength $extra]}] [expr {[llength $extra] ? "not the platform's fill: [join $extra {, }]" : "[llength $kit(fill_cells)] of the platform's [llength $fill] fill cells"}]

# SLVT CAP
# The platform caps no threshold flavour, so any cap from 0 to 1 tightens.
set suffix_ok [expr {"SL" in $flavours}]
foreach tag $flavours {
    foreach name $flavour_cells($tag) {
        if {[string match *$kit(slvt_suffix) $name] != ($tag eq "SL")} { set suffix_ok 0 }
    }
}
result slvt_suffix $suffix_ok "$kit(slvt_suffix) ends every SLVT cell and no other"
set cap $kit(slvt_cap)
result slvt_cap [expr {[string is double -strict $cap] && $cap > 0 && $cap <= 1}] "at most $cap of cells; the platform sets no cap"

# LAYERS
proc level_of {layer} { lsearch -exact $::layers $layer }
proc layer_range {key low_limit high_limit} {
    global kit
    if {[llength $kit($key)] != 2} { result $key 0 "$kit($key) is no pair of layers"; return }
    lassign $kit($key) low high
    if {[level_of $low] < 0 || [level_of $high] < 0} { result $key 0 "$low or $high is no routing layer of the platform"; return }
    set ok [expr {[level_of $low] <= [level_of $high]}]
    set text "$low to $high"
    if {$low_limit ne ""} {
        if {[level_of $low] < [level_of $low_limit] || [level_of $high] > [level_of $high_limit]} { set ok 0 }
        append text "; the platform allows $low_limit to $high_limit"
    } else {
        append text "; the platform sets no limit"
    }
    result $key $ok $text
}
foreach key [lsort [array names kit *_layers,*]] {
    switch -glob -- $key {
        signal_layers,* { layer_range $key $make(MIN_ROUTING_LAYER) $make(MAX_ROUTING_LAYER) }
        clock_layers,* { layer_range $key $make(MIN_CLK_ROUTING_LAYER) $make(MAX_ROUTING_LAYER) }
        supply_layers,* { layer_range $key "" "" }
    }
}

# ROWS
result site [expr {$kit(site) eq $make(PLACE_SITE)}] "$kit(site), the platform's site"
result row_height [expr {[string is double -strict $kit(row_height)] && abs($kit(row_height) - $site_height) < 1e-9}] \
    "$kit(row_height) um, the height of site $site_name"

# SETTINGS WITHOUT A RULE
set known {^(dir|tech_lef|cell_lefs|macro_lefs|libs,(slow|typical|fast)|corner,(slow|typical|fast)|dont_use|clock_buffers|clock_gates|clock_root|slvt_cap|slvt_suffix|(signal|clock|supply)_layers,\w+|site|row_height|tap_cell|tie_high|tie_low|fill_cells|scan_twins|rc|rcx_rules|tracks|cell_gds|lyt)$}
foreach key [lsort [array names kit]] {
    if {![regexp $known $key]} { result $key 0 "added: no rule of this check judges it" }
}
result dir [expr {[file normalize $kit(dir)] eq [file normalize $folder]}] "$kit(dir)"

# MAKE INCLUDE
set mk {}
set number 0
foreach line [split [slurp $folder/kit.mk] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\w+) := (.*)$} $line -> name value]} { stop "kit.mk line $number not understood: [string range $line 0 80]" }
    dict set mk $name $value
}
set expected [dict create \
    KIT_LIBS_SLOW $kit(libs,slow) KIT_LIBS_TYPICAL $kit(libs,typical) KIT_LIBS_FAST $kit(libs,fast) \
    KIT_TECH_LEF $kit(tech_lef) KIT_LEFS [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lefs)] \
    KIT_DONT_USE $kit(dont_use)]
set differ {}
dict for {name value} $mk {
    if {$name eq "KIT_MACRO_LIB"} {
        if {$value ni $kit(libs,slow)} { lappend differ $name }
    } elseif {![dict exists $expected $name]} {
        lappend differ "$name (added)"
    } elseif {[join $value] ne [join [dict get $expected $name]]} {
        lappend differ $name
    }
}
foreach name [concat [dict keys $expected] KIT_MACRO_LIB] {
    if {![dict exists $mk $name]} { lappend differ "$name (missing)" }
}
result kit.mk [expr {![llength $differ]}] [expr {[llength $differ] ? "differs from kit.tcl: [join $differ {, }]" : "[dict size $mk] settings, as kit.tcl"}]

if {$failures} { puts "KIT FAIL: $folder, [expr {$failures == 1 ? "one finding" : "$failures findings"}]"; exit 1 }
puts "KIT PASS: $folder removes or tightens only ($lines settings)"
