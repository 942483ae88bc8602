# Spare cell check

# The project's rules for the spare groups
# Every group holds at least this mix of RVT gates and two scan flops, with tie cells, every logic
# cell lies within target_reach um of a group's centre, every register within target_reach um of a
# group with a spare flop on its own clock, and the spares take at most target_share of the level's own
# cell area.
set target_mix {INV 4 BUF 2 NAND2 2 NOR2 2 AOI21 1 OAI21 1 XOR2 1 XNOR2 1}
set target_flops 2
set target_reach 25.0
set target_share 0.02

set level $::env(LEVEL)
set def_file $::env(SPARES_DEF)
set placed_file $::env(SPARES_PLACED_DEF)
source flow/$level/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set failures {}
puts "check_spares: $level, $def_file against $placed_file"

# Print one rule's outcome, and keep the reason of a failure for the verdict
proc verdict {ok passed failed} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] [expr {$ok ? $passed : $failed}]]
    if {!$ok} { lappend ::failures $failed }
}

proc fail {text} {
    puts "check_spares: FAIL $text"
    exit 1
}

# Read the list of used spares
# A metal-only change names every pin that it moves in a list of instance,pin,old_net,new_net, with an
# empty old_net for an output that had no net. Rows on cells other than spares are the change's own
# logic and are only counted here.
set used {}
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$used_file ne ""} {
    if {![file readable $used_file]} { fail "cannot read $used_file" }
    set channel [open $used_file]
    set lines [split [read $channel] \n]
    close $channel
    if {[string trim [lindex $lines 0]] ne "instance,pin,old_net,new_net"} { fail "$used_file does not begin with instance,pin,old_net,new_net" }
    set others 0
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != 4 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} { fail "unparsed line in $used_file: $line" }
        lassign $fields name pin old new
        if {![string match ${spare_prefix}* $name]} {
            incr others
            continue
        }
        if {[dict exists $used $name $pin]} { fail "$name/$pin listed twice in $used_file" }
        dict set used $name $pin [list $old $new]
    }
    set listed [tcl::mathop::+ 0 {*}[lmap name [dict keys $used] { dict size [dict get $used $name] }]]
    puts "check_spares: [dict size $used] spares used by $listed pin edits of $used_file ([join [lsort [dict keys $used]] {, }]),\
        $others edits on other cells not checked here"
} else {
    puts "check_spares: no list of used spares, so every spare is held as unused"
}
proc is_listed {inst pin} { dict exists $::used [$inst getName] $pin }

# Read the level
foreach file [list $def_file $placed_file] { if {![file readable $file]} { fail "cannot read $file" } }
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $flow_vt_list { lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {[info exists macro_srams]} { foreach sram $macro_srams { lappend lefs $lef_dir/$sram.lef } }
if {[info exists macro_tile_lef]} { lappend lefs $macro_tile_lef }
foreach lef $lefs {
    if {![file readable $lef]} { fail "cannot read $lef" }
    read_lef $lef
}
if {[catch {read_def $def_file} message]} { fail "cannot read $def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $def_file" }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Read the spares' places in the placing stage's DEF
# DEF gives the lower left corner of the placed cell, and writes a firm placement as FIXED.
set channel [open $placed_file]
set text [read $channel]
close $channel
set first [string first "\nCOMPONENTS " $text]
set last [string first "\nEND COMPONENTS" $text]
if {$first < 0 || $last < $first} { fail "no COMPONENTS section in $placed_file" }
set components [string range $text [string first ";" $text $first]+1 $last]
set orients {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}
set placed {}
foreach statement [split $components ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
        if {[string trim $statement] ne ""} { fail "unparsed component in $placed_file: [string range [string trim $statement] 0 80]" }
        continue
    }
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp {\+\s+(?:PLACED|FIRM|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orient]} {
        fail "$name has no place in $placed_file"
    }
    if {![dict exists $orients $orient]} { fail "$name has an unknown orientation $orient in $placed_file" }
    dict set placed $name [list $master $x $y [dict get $orients $orient]]
}
puts "check_spares: [dict size $placed] spares in the placed DEF"

# Read the used spares' nets in the placing stage's DEF
set placed_nets {}
if {[dict size $used]} {
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < $first} { fail "no NETS section in $placed_file" }
    foreach statement [split [string range $text [string first ";" $text $first]+1 $last] ";"] {
        if {[string first "( $spare_prefix" $statement] < 0} continue
        if {![regexp {^\s*-\s+(\S+)} $statement -> net]} { fail "unparsed net in $placed_file: [string range [string trim $statement] 0 80]" }
        foreach {match name pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
            if {[dict exists $used $name]} { dict set placed_nets $name/$pin $net }
        }
    }
}
unset text components

# Sort the spares into groups
set groups {}
set tie_types {CORE_TIEHIGH CORE_TIELOW}
proc is_tie {inst} { expr {[[$inst getMaster] getType] in $::tie_types || [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp "^[string map {. \\.} $spare_prefix](\[0-9\]+)_\[a-z0-9\]+_\[0-9\]+\$" $name -> group]} {
        fail "spare name $name is not PREFIXGROUP_KIND_INDEX"
    }
    dict lappend groups $group $inst
}
if {![dict size $groups]} { fail "no cell named ${spare_prefix}* in $def_file" }
set spares [concat {*}[dict values $groups]]
puts "check_spares: [dict size $groups] groups, [llength $spares] cells"

# Check each group's mix
# Used spares count, because the rule holds what the release placed, and a metal-only change neither
# adds nor removes a cell. What a group has left unused is reported beside it for the next change.
set short {}
set used_groups {}
foreach group [lsort -integer [dict keys $groups]] {
    set counts {}
    set unused {}
    foreach inst [dict get $groups $group] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set kind flop
        } elseif {[is_tie $inst]} {
            set kind tie
        } elseif {![regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_R$} $master -> kind] || ![dict exists $target_mix $kind]} {
            continue
        }
        dict incr counts $kind
        if {[dict exists $used [$inst getName]]} {
            dict lappend used_groups $group [$inst getName]
        } else {
            dict incr unused $kind
        }
    }
    set missing {}
    set missing_unused {}
    foreach {kind wanted} [concat $target_mix [list flop $target_flops tie 1]] {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found < $wanted} { lappend missing "$kind $found of $wanted" }
        set left [expr {[dict exists $unused $kind] ? [dict get $unused $kind] : 0}]
        if {$left < $wanted && $found >= $wanted} { lappend missing_unused "$kind $left of $wanted" }
    }
    if {[llength $missing]} { lappend short "$group ([join $missing {, }])" }
    if {[dict exists $used_groups $group]} {
        puts "check_spares: group $group uses [join [dict get $used_groups $group] {, }], unused left short:\
            [expr {[llength $missing_unused] ? [join $missing_unused {, }] : "none"}]"
    }
}
set used_text [expr {[dict size $used] ? ", [dict size $used] of them used in [dict size $used_groups] groups" : ""}]
verdict [expr {![llength $short]}] "every group holds 4 INV, 2 BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, XOR2, XNOR2 (RVT), 2 scan flops and ties$used_text" \
    "[llength $short] groups short of their mix: [join [lrange $short 0 4] {, }]"

# Check the groups and cells against the placing stage
set placed_groups [lsort -unique [lmap name [dict keys $placed] { regsub "^[string map {. \\.} $spare_prefix](\[0-9\]+)_.*$" $name {\1} }]]
set missing_groups [lmap group $placed_groups { expr {[dict exists $groups $group] ? [continue] : $group} }]
verdict [expr {[dict size $groups] == [llength $placed_groups] && ![llength $missing_groups]}] \
    "[dict size $groups] groups in the final DEF, as placed" \
    "[dict size $groups] groups in the final DEF, [llength $placed_groups] placed; groups missing from the final DEF: [join [lrange $missing_groups 0 9] {, }]"
set moved {}
set resized {}
set gone {}
set found {}
foreach inst $spares {
    set name [$inst getName]
    dict set found $name 1
    if {![dict exists $placed $name]} { lappend gone "$name (not placed)"; continue }
    lassign [dict get $placed $name] master x y orient
    set box [$inst getBBox]
    if {$x != [$box xMin] || $y != [$box yMin] || $orient ne [$inst getOrient]} { lappend moved $name }
    if {$master ne [[$inst getMaster] getName]} { lappend resized "$name ($master to [[$inst getMaster] getName])" }
}
foreach name [dict keys $placed] { if {![dict exists $found $name]} { lappend gone "$name (removed)" } }
verdict [expr {![llength $moved]}] "no spare moved since placement" "[llength $moved] spares moved since placement: [join [lrange $moved 0 4] {, }]"
verdict [expr {![llength $resized]}] "no spare resized since placement" "[llength $resized] spares resized since placement: [join [lrange $resized 0 4] {, }]"
verdict [expr {![llength $gone]}] "every spare in both DEFs" "[llength $gone] spares in one DEF only: [join [lrange $gone 0 4] {, }]"

# Find the clock port of every register of the level
# A clock pin's net leads back through buffers, inverters and clock gates to an input port.
set roots {}
proc clock_port {net} {
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
        dict set seen $net 1
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CLKBUF|HB|ICG)} [[$gate getMaster] getName]]} { return "" }
        set input [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}
set spare_names {}
foreach inst $spares { dict set spare_names $inst 1 }
set clocks {}
set registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $spare_names $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} continue
    set port [clock_port [$clock getNet]]
    dict set roots [$clock getNet] $port
    if {$port eq ""} continue
    dict incr clocks $port
    set box [$inst getBBox]
    lappend registers [list [$inst getName] $port [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
puts "check_spares: registers by clock port: $clocks"

# Check that every spare input is tied, and each flop's clock on a clock of the level's registers
# The pins that the list moves are left to the check of the used spares, but a used flop's clock is
# held to a register clock here as well.
set untied {}
set unclocked {}
set group_clocks {}
set domains {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
            set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
            if {$port eq "" || ![dict exists $clocks $port]} { lappend unclocked $pin; continue }
            dict incr domains $port
            regexp "^[string map {. \\.} $spare_prefix](\[0-9\]+)_" [$inst getName] -> group
            dict lappend group_clocks $group $port
            continue
        }
        if {[is_listed $inst [[$iterm getMTerm] getName]]} continue
        if {$net eq "NULL"} { lappend untied "$pin on no net"; continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tie [$driver getInst]] || [llength [$net getBTerms]]} { lappend untied "$pin on [$net getName]" }
    }
}
verdict [expr {![llength $untied]}] "every spare input held by a tie cell, but the flops' clocks" \
    "[llength $untied] spare inputs not held by a tie cell: [join [lrange $untied 0 4] {, }]"
verdict [expr {![llength $unclocked]}] "spare flops clocked from $domains" \
    "[llength $unclocked] spare flop clocks off every register clock: [join [lrange $unclocked 0 4] {, }]"

# Check the used spares against the list
# Each listed pin must be on its new net, and every other input but a flop's clock on the net that it
# had at placement, its tie net. The list's old nets must match the placement, so that a list made for
# another database is refused.
if {[dict size $used]} {
    set unknown {}
    set wrong {}
    set joined 0
    foreach name [lsort [dict keys $used]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend unknown "$name (no such cell)"
            continue
        }
        set flop [string match SDFH* [[$inst getMaster] getName]]
        dict for {pin nets} [dict get $used $name] {
            lassign $nets old new
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend unknown "$name/$pin (no such pin)"
                continue
            }
            set before [expr {[dict exists $placed_nets $name/$pin] ? [dict get $placed_nets $name/$pin] : ""}]
            if {$old ne $before} {
                lappend unknown "$name/$pin listed from [expr {$old eq "" ? "no net" : $old}], on [expr {$before eq "" ? "no net" : $before}] at placement"
            }
            if {$new eq "" && [$iterm isInputSignal]} { lappend unknown "$name/$pin, an input, listed for no net" }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
            if {[dict exists $used $name $pin]} {
                set wanted [lindex [dict get $used $name $pin] 1]
                set wanted [expr {$wanted eq "" ? "no net" : $wanted}]
                if {$net ne $wanted} { lappend wrong "$name/$pin on $net, listed for $wanted" } else { incr joined }
            } elseif {[$iterm isInputSignal] && !($flop && $pin eq "CLK")} {
                set wanted [expr {[dict exists $placed_nets $name/$pin] ? [dict get $placed_nets $name/$pin] : "no net"}]
                if {$net ne $wanted} { lappend wrong "$name/$pin on $net, not listed and on $wanted at placement" }
            }
        }
    }
    verdict [expr {![llength $unknown]}] "$used_file names $listed pins of [dict size $used] spares, each from its net at placement" \
        "[llength $unknown] rows of $used_file that do not fit the design or its placement: [join [lrange $unknown 0 4] {, }]"
    verdict [expr {![llength $wrong]}] "[dict size $used] used spares joined as $used_file gives ($joined pins), their other inputs as placed" \
        "[llength $wrong] used spare pins not as $used_file gives: [join [lrange $wrong 0 4] {, }]"
}

# Check that no spare output is loaded, but the listed ones and the tie cells' own, which may hold
# spare inputs only
set loaded {}
foreach inst $spares {
    set tie [is_tie $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [is_listed $inst [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {!$tie || ![dict exists $spare_names [$other getInst]]} { incr loads }
        }
        if {$loads} { lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] ($loads)" }
    }
}
verdict [expr {![llength $loaded]}] "no spare output loaded" "[llength $loaded] spare outputs with loads: [join [lrange $loaded 0 4] {, }]"

# Check that no spare flop is on a scan chain
set chained {}
set flops 0
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    foreach pin {SI SE} {
        if {[is_listed $inst $pin]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![is_tie [[$net getFirstOutput] getInst]]} { lappend chained "[$inst getName]/$pin" }
    }
    set net [[$inst findITerm QN] getNet]
    if {![is_listed $inst QN] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend chained "[$inst getName]/QN" }
}
verdict [expr {![llength $chained] && $flops}] "$flops spare flops, none on a scan chain (SI and SE tied, QN open)" \
    "$flops spare flops, scan pins on a chain: [join [lrange $chained 0 4] {, }]"

# Find the channels between tiles, where the top's repeaters stand
# Tiles are sorted into columns and rows by their lower left corners, which may differ by a track.
proc tile_bands {tiles low high} {
    set bands {}
    foreach inst [lsort -command [list apply {{low a b} { expr {[[$a getBBox] $low] - [[$b getBBox] $low]} }} $low] $tiles] {
        set box [$inst getBBox]
        if {[llength $bands] && [$box $low] < [lindex $bands end 1]} {
            lset bands end 1 [expr {max([lindex $bands end 1], [$box $high])}]
            lset bands end 2 [expr {min([lindex $bands end 2], [$box $low])}]
            lset bands end 3 [expr {max([lindex $bands end 3], [$box $high])}]
        } else {
            lappend bands [list [$box $low] [$box $high] [$box $low] [$box $high]]
        }
    }
    return $bands
}
set channels {}
if {[info exists macro_tile]} {
    set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $macro_tile ? $inst : [continue]} }]
    if {![llength $tiles]} { fail "no $macro_tile in $def_file" }
    set columns [tile_bands $tiles xMin xMax]
    set lines [tile_bands $tiles yMin yMax]
    set die [$block getDieArea]
    for {set index 0} {$index < [llength $columns] - 1} {incr index} {
        lappend channels [list [lindex $columns $index 3] [lindex $lines 0 2] [lindex $columns $index+1 2] [$die yMax]]
    }
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        lappend channels [list [lindex $columns 0 2] [lindex $lines $index 3] [$die xMax] [lindex $lines $index+1 2]]
    }
    puts "check_spares: [llength $channels] channels between [llength $columns] columns and [llength $lines] rows of tiles"
}
proc overlaps {box boxes} {
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
    }
    return 0
}

# Check that no spare stands in a channel or in a macro's halo
if {[info exists floorplan_row_halo]} {
    set halo [expr {round($floorplan_row_halo * $dbu)}]
    set halos {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set outside {}
    foreach inst $spares {
        if {[overlaps [$inst getBBox] $channels] || [overlaps [$inst getBBox] $halos]} { lappend outside [$inst getName] }
    }
    verdict [expr {![llength $outside]}] "no spare in a channel or within $floorplan_row_halo um of a macro" \
        "[llength $outside] spares in a channel or within $floorplan_row_halo um of a macro: [join [lrange $outside 0 4] {, }]"
}

# Sum the area of the level's own cells and of the spares
# Macros, taps, fillers and decaps are left out of both. Used spares still count as spares.
set area 0.0
set spare_area 0.0
set used_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[dict exists $spare_names $inst]} {
        set spare_area [expr {$spare_area + $cell_area}]
        if {[dict exists $used [$inst getName]]} { set used_area [expr {$used_area + $cell_area}] }
        continue
    }
    set box [$inst getBBox]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [overlaps $box $channels]} continue
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set share [expr {$area > 0 ? $spare_area / $area : 1.0}]
set text [format "spares %.1f um2 of %.1f um2 of cells, %.2f%% (at most %.0f%%)" $spare_area $area [expr {100 * $share}] [expr {100 * $target_share}]]
if {[dict size $used]} { append text [format ", %.1f um2 of them in %d used spares" $used_area [dict size $used]] }
verdict [expr {$share <= $target_share}] $text $text

# Check the distance from every logic cell to the nearest group centre
# A group's centre takes its used cells too, since they stay where they were placed.
set centres {}
set spread 0.0
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    foreach inst $members {
        set box [$inst getBBox]
        set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y))}]
    }
    lappend centres [list $centre_x $centre_y]
    set clock [expr {[dict exists $group_clocks $group] ? [lsort -unique [dict get $group_clocks $group]] : "none"}]
    set used_count [expr {[dict exists $used_groups $group] ? [llength [dict get $used_groups $group]] : 0}]
    puts [format "check_spares: group %d, %d cells (%d used), centre %.1f %.1f um, clock %s" $group [llength $members] $used_count [um $centre_x] [um $centre_y] $clock]
}
set farthest ""
set worst -1.0
foreach cell $logic {
    lassign $cell name x y
    set nearest Inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set farthest $name
    }
}
if {![llength $logic]} { fail "no logic cell in $def_file" }
set worst [um [expr {sqrt($worst)}]]
puts [format "check_spares: %d logic cells; a group's cells lie within %.1f um of its centre" [llength $logic] [um $spread]]
set text [format "farthest logic cell %s, %.1f um from a group centre (at most %.0f um)" $farthest $worst $target_reach]
verdict [expr {$worst <= $target_reach}] $text $text

# Check the distance from every register to the nearest group with a spare flop on its clock
set clock_centres {}
set index 0
foreach group [lsort -integer [dict keys $groups]] {
    if {[dict exists $group_clocks $group]} {
        foreach port [lsort -unique [dict get $group_clocks $group]] { dict lappend clock_centres $port [lindex $centres $index] }
    }
    incr index
}
if {![llength $registers]} { fail "no register in $def_file" }
foreach port [lsort [dict keys $clocks]] {
    set farthest ""
    set worst -1.0
    set own [expr {[dict exists $clock_centres $port] ? [dict get $clock_centres $port] : {}}]
    foreach register $registers {
        lassign $register name register_port x y
        if {$register_port ne $port} continue
        set nearest Inf
        foreach centre $own {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2)}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest $name
        }
    }
    set worst [expr {$worst == Inf ? Inf : [um [expr {sqrt($worst)}]]}]
    set text [format "farthest %s register %s, %.1f um from a group with a spare flop on %s (at most %.0f um)" $port $farthest $worst $port $target_reach]
    verdict [expr {$worst <= $target_reach}] $text $text
}

# Judge
if {[llength $failures]} {
    puts "check_spares: FAIL ([join $failures {; }])"
    exit 1
}
puts "check_spares: PASS"
