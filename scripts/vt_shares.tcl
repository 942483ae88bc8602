# Threshold-voltage shares of a level's own cells

set level $::env(LEVEL)
set def_file $::env(VT_DEF)
source flow/$level/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set flavours {L LVT R RVT SL SLVT}
puts "vt_shares: $level from $def_file"

proc fail {text} {
    puts "vt_shares: FAIL $text"
    exit 1
}

# Read the cells of every flavour in the kit and the level's macros
# Cells of the kit's other flavours are read as well, so that the DEF loads and such a cell is named below.
if {![file readable $def_file]} { fail "cannot read $def_file" }
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
lappend lefs {*}[lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]]
if {[info exists macro_srams]} { foreach sram $macro_srams { lappend lefs $lef_dir/$sram.lef } }
if {[info exists macro_tile_lef]} { lappend lefs $macro_tile_lef }
foreach lef $lefs {
    if {![file readable $lef]} { fail "cannot read $lef" }
    read_lef $lef
}
puts "vt_shares: read [llength $lefs] LEF files"

# Read the layout
if {[catch {read_def $def_file} message]} { fail "cannot read $def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $def_file" }
set dbu [$block getDbUnitsPerMicron]
puts "vt_shares: read [llength [$block getInsts]] instances of [$block getName]"

# Read the leakage of every cell at TT
# The kit's Liberty gives no cell_leakage_power. Its leakage_power group without a condition holds the
# cell's mean leakage over its states, which is taken where cell_leakage_power is missing.
set cell_leakage {}
set mean_leakage {}
foreach {flavour tag} $flavours {
    foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        set lib $lib_dir/asap7sc7p5t_${group}_${tag}_TT_nldm_$date
        if {![file readable $lib]} { fail "cannot read $lib" }
        set channel [open $lib]
        if {[string match *.gz $lib]} { zlib push gunzip $channel }
        set unit ""
        set cell ""
        set cells 0
        set in_group 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                incr cells
            } elseif {[regexp {^\s*leakage_power_unit\s*:\s*"?([0-9.]+)([munpf]?)W"?} $line -> scale prefix]} {
                set unit [expr {$scale * [dict get {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6 {} 1e9} $prefix]}]
            } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)} $line -> value]} {
                if {$unit eq ""} { fail "$lib: leakage before leakage_power_unit" }
                dict set cell_leakage $cell [expr {$value * $unit}]
            } elseif {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
                set in_group 1
                set condition 0
                set value ""
            } elseif {$in_group} {
                if {[regexp {^\s*when\s*:} $line]} { set condition 1 }
                regexp {^\s*value\s*:\s*([-+0-9.eE]+)} $line -> value
                if {[string match *\}* $line]} {
                    if {$unit eq "" || $value eq ""} { fail "$lib: leakage_power of $cell without a value or unit" }
                    if {!$condition} { dict lappend mean_leakage $cell [expr {$value * $unit}] }
                    set in_group 0
                }
            }
        }
        close $channel
        if {$cells == 0} { fail "$lib: no cell" }
        puts "vt_shares: read $cells cells of [file tail $lib]"
    }
}

# Take the figure of each cell in nW
set leakage_nw $cell_leakage
dict for {name values} $mean_leakage {
    if {![dict exists $leakage_nw $name]} { dict set leakage_nw $name [tcl::mathop::+ {*}$values] }
}

# Sum the level's own cells by flavour
# Tiles, SRAMs, fillers, decaps and taps are left out.
set totals {}
foreach {flavour tag} $flavours { dict set totals $flavour {count 0 area 0.0 leakage 0.0} }
set left_out {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind ""
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name -> prefix]} {
        set kind [dict get {FILLER fillers DECAP decaps TAPCELL taps} $prefix]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set kind [dict get {CORE_SPACER fillers CORE_WELLTAP taps} [$master getType]]
    }
    if {$kind ne ""} {
        dict incr left_out $kind
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    if {![dict exists $leakage_nw $name]} { fail "no leakage at TT for $name" }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict with totals $flavour {
        incr count
        set area [expr {$area + $cell_area}]
        set leakage [expr {$leakage + [dict get $leakage_nw $name]}]
    }
}
puts "vt_shares: left out $left_out"
if {[llength $unknown]} {
    puts "vt_shares: FAIL [llength $unknown] cells of no known flavour, such as [join [lrange $unknown 0 4] {, }]"
    exit 1
}

# Report each flavour's count, area and leakage with its share
set count_total 0
set area_total 0.0
set leakage_total 0.0
dict for {flavour figures} $totals {
    set count_total [expr {$count_total + [dict get $figures count]}]
    set area_total [expr {$area_total + [dict get $figures area]}]
    set leakage_total [expr {$leakage_total + [dict get $figures leakage]}]
}
if {$count_total == 0} { fail "no cell of the level's own in $def_file" }
set format "%-7s %8s %7s %11s %7s %14s %7s"
puts [format $format flavour cells share "area um2" share "leakage uW" share]
foreach {flavour tag} $flavours {
    dict with totals $flavour {
        puts [format $format $tag $count [format %.1f%% [expr {100.0 * $count / $count_total}]] \
            [format %.1f $area] [format %.1f%% [expr {100.0 * $area / $area_total}]] \
            [format %.2f [expr {$leakage / 1000.0}]] [format %.1f%% [expr {100.0 * $leakage / $leakage_total}]]]
    }
}
puts [format $format total $count_total 100.0% [format %.1f $area_total] 100.0% [format %.2f [expr {$leakage_total / 1000.0}]] 100.0%]

# Sum up the shares on one line
set shares {}
foreach {flavour tag} $flavours {
    set figures [dict get $totals $flavour]
    lappend shares [format "%s %.1f%% %.2f uW" $tag [expr {100.0 * [dict get $figures count] / $count_total}] [expr {[dict get $figures leakage] / 1000.0}]]
}
puts [format "vt_shares: %d cells, %s, leakage %.2f uW at TT" $count_total [join $shares {, }] [expr {$leakage_total / 1000.0}]]
