# Floorplan and scan check

set settings $::env(CHECK_SETTINGS)
set def_file $::env(CHECK_DEF)
foreach file $settings { source $file }
set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Read the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL no design in $def_file"; exit 1 }
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $def_file against $settings"

# Check the flow's own settings
verdict [expr {$floorplan_utilization == $check_utilization_target}] "floorplan sized at [expr {100 * $floorplan_utilization}]% utilization"
set top_level [[$tech findLayer $check_top_layer] getRoutingLevel]
foreach range [list $routing_signal $routing_clock] {
    set highest [lindex [split $range -] 1]
    verdict [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] "routing range $range stays at or below $check_top_layer"
}

# Check the outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $check_aspect_max}] [format "die %.3f x %.3f um, aspect %.3f (at most %.2f)" $width $height $aspect $check_aspect_max]

# Check the utilization of the core by cells and taps
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { incr unplaced }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
lassign $check_utilization_window low high
verdict [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% (%.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
verdict [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Check that every signal pin lies on an allowed edge, at or below the top layer
set edges {}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge ""
            if {[$box yMin] <= [$die yMin]} { set edge bottom }
            if {[$box yMax] >= [$die yMax]} { set edge top }
            if {[$box xMin] <= [$die xMin]} { set edge left }
            if {[$box xMax] >= [$die xMax]} { set edge right }
            dict incr edges $edge
            if {$edge ni $check_pin_edges || [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend wrong "[$bterm getName] ($edge, [[$box getTechLayer] getName])"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] "signal pins by edge: $edges; off the allowed edges or layers: [lrange $wrong 0 9]"

# Check that no signal wire runs above the top layer
source scripts/wires.tcl
set high_wires [lindex [wire_segments_above $block $top_level] 0]
verdict [expr {$high_wires == 0}] "$high_wires signal wire shapes above $check_top_layer"

# Check the supply pins
foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName] } }
    }
    verdict [expr {[dict size $layers] == 1 && [dict exists $layers $check_supply_layer]}] "supply pins of $supply by layer: $layers"
}

# Trace each scan chain from its input port, through buffers and inverters, to its output port
proc chain_clock {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach pin {CLK A} { if {[[$other getInst] findITerm $pin] ne "NULL"} { set next [[[$other getInst] findITerm $pin] getNet]; break } }
        }
        set net $next
    }
    return ""
}
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found $inst }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}
# Spare flops stay off the chains until a change joins one, and the spare check holds them
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set chained 0
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { verdict 0 "chain $chain has no input port"; continue }
    set next [chain_next [$bterm getNet]]
    set flops 0
    set clocks {}
    set problem ""
    while {$problem eq ""} {
        if {[llength $next] != 1} { set problem "[llength $next] successors after $flops flops"; break }
        set object [lindex $next 0]
        if {[string match *BTerm* $object]} break
        if {[dict exists $seen $object]} { set problem "[$object getName] is on two chains"; break }
        dict set seen $object $chain
        incr flops
        dict incr clocks [chain_clock [$object findITerm CLK]]
        set next [chain_next [[$object findITerm QN] getNet]]
    }
    set end [expr {$problem eq "" ? [[lindex $next 0] getName] : $problem}]
    incr chained $flops
    verdict [expr {$problem eq "" && $flops > 0 && $end eq "${scan_out_port}\[$chain\]"}] "chain $chain: $flops flops from ${scan_in_port}\[$chain\] to $end"
    verdict [expr {[dict size $clocks] == 1 && ![dict exists $clocks ""]}] "chain $chain clock domains: $clocks"
}
set spare_chained [llength [lmap inst [dict keys $seen] { expr {[string match ${spare_prefix}* [$inst getName]] ? $inst : [continue]} }]]
verdict [expr {$chained == $scan_flops + $spare_chained && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops in $scan_chains chains, with $spare_chained of the $spare_flops spare flops"

puts "check: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
