# Cluster top floorplan and scan check

# Targets of the specification's floorplan
set target_aspect 1.001
set target_channel 10.0
set target_macro_orients {R0 MY}
set target_tile_orients {R0 MX MY R180}
set target_pin_edges {
    bottom {dma_* core_clk core_rst_n}
    left {apb_* irq apb_clk apb_rst_n scan_* test_mode}
}
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_chains 9
set target_apb_chain 8
set target_slvt_share 0.25

source flow/npu_cluster/settings.tcl
set def_file $::env(CHECK_DEF)
set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Read the placed design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL no design in $def_file"; exit 1 }
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }
puts "check: $def_file"

# Check the flow's routing settings
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
foreach range [list $routing_signal $routing_clock] {
    set highest [lindex [split $range -] 1]
    verdict [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] "routing range $range stays at or below $target_signal_top"
}
verdict [expr {$routing_top_layer eq $target_signal_top}] "the flow's top signal layer is $routing_top_layer"
verdict [expr {$routing_supply_layers eq $target_supply_layers}] "the flow keeps $routing_supply_layers for supplies"

# Check the outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $target_aspect}] [format "die %.3f x %.3f um, aspect %.4f (at most %.3f)" $width $height $aspect $target_aspect]

# Sort the tiles into the 3 x 3 array by their centres
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_tile} { lappend tiles $inst }
}
verdict [expr {[llength $tiles] == 8}] "[llength $tiles] tiles placed"
set xs [lsort -real -unique [lmap inst $tiles { expr {round(([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2)} }]]
set ys [lsort -real -unique [lmap inst $tiles { expr {round(([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2)} }]]
verdict [expr {[llength $xs] == 3 && [llength $ys] == 3}] "tile centres on [llength $xs] columns and [llength $ys] rows"
set slot {}
foreach inst $tiles {
    set box [$inst getBBox]
    set column [lsearch $xs [expr {round(([$box xMin] + [$box xMax]) / 2)}]]
    set row [lsearch $ys [expr {round(([$box yMin] + [$box yMax]) / 2)}]]
    dict set slot $column,$row $inst
}
verdict [expr {![dict exists $slot 1,1]}] "the centre slot holds no tile"

# Check the channels between neighbouring slots
set widest 0.0
foreach {a b axis} {0,0 1,0 x 1,0 2,0 x 0,2 1,2 x 1,2 2,2 x 0,0 0,1 y 0,1 0,2 y 2,0 2,1 y 2,1 2,2 y} {
    if {![dict exists $slot $a] || ![dict exists $slot $b]} continue
    set low [[dict get $slot $a] getBBox]
    set high [[dict get $slot $b] getBBox]
    set gap [expr {$axis eq "x" ? [um [expr {[$high xMin] - [$low xMax]}]] : [um [expr {[$high yMin] - [$low yMax]}]]}]
    set widest [expr {max($widest, $gap)}]
    verdict [expr {$gap >= 0 && $gap <= $target_channel}] [format "channel %s to %s %.3f um (at most %.1f)" $a $b $gap $target_channel]
}

# Check that the channels hold only repeaters and taps
set array_x0 [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] xMin }]]
set array_y0 [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] yMin }]]
set channels {}
foreach {low high} {0 1 1 2} {
    set x0 [tcl::mathfunc::max {*}[lmap key [dict keys $slot "$low,*"] { [[dict get $slot $key] getBBox] xMax }]]
    set x1 [tcl::mathfunc::min {*}[lmap key [dict keys $slot "$high,*"] { [[dict get $slot $key] getBBox] xMin }]]
    lappend channels [list $x0 $array_y0 $x1 [$die yMax]]
    set y0 [tcl::mathfunc::max {*}[lmap key [dict keys $slot "*,$low"] { [[dict get $slot $key] getBBox] yMax }]]
    set y1 [tcl::mathfunc::min {*}[lmap key [dict keys $slot "*,$high"] { [[dict get $slot $key] getBBox] yMin }]]
    lappend channels [list $array_x0 $y0 [$die xMax] $y1]
}
set repeaters 0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[regexp {^FILLER} [$master getName]]} continue
        if {[regexp {^(BUF|INV|CKINV|TAPCELL)} [$master getName]]} { incr repeaters } else { lappend logic [$inst getName] }
        break
    }
}
verdict [expr {![llength $logic]}] "channels hold $repeaters repeaters and taps, and [llength $logic] other cells: [lrange $logic 0 4]"

# Check the SLVT share of the placed cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict [expr {$share <= $target_slvt_share}] [format "SLVT %.1f%% of %d cells (at most %.0f%%)" [expr {100 * $share}] $cells [expr {100 * $target_slvt_share}]]

# Check that each tile's pin corner faces the hub
# The pins' centre comes from the abstract, so the check follows the tile's own pin plan.
set hub_x [expr {([[[dict get $slot 0,1] getBBox] xMax] + [[[dict get $slot 2,1] getBBox] xMin]) / 2.0}]
set hub_y [expr {([[[dict get $slot 1,0] getBBox] yMax] + [[[dict get $slot 1,2] getBBox] yMin]) / 2.0}]
foreach inst $tiles {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pins_x [expr {$sum_x / max(1, $count) - $centre_x}]
    set pins_y [expr {$sum_y / max(1, $count) - $centre_y}]
    set facing [expr {$count > 0 && $orient in $target_tile_orients}]
    if {abs($hub_x - $centre_x) > [$box getDX] / 2 && $pins_x * ($hub_x - $centre_x) <= 0} { set facing 0 }
    if {abs($hub_y - $centre_y) > [$box getDY] / 2 && $pins_y * ($hub_y - $centre_y) <= 0} { set facing 0 }
    verdict $facing [format "%s %s, pins toward %+.0f %+.0f um, hub toward %+.0f %+.0f um" [$inst getName] $orient \
        [um $pins_x] [um $pins_y] [um [expr {$hub_x - $centre_x}]] [um [expr {$hub_y - $centre_y}]]]
}

# Check the SRAMs' orientations and that every macro lies inside the die
set wrong {}
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$inst getName]
    }
    if {[$master getName] in $macro_srams && [$inst getOrient] ni $target_macro_orients} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {![llength $wrong]}] "SRAMs in $target_macro_orients only; others: $wrong"
verdict [expr {![llength $outside]}] "macros inside the die; outside: $outside"

# Check that every signal pin lies on its edge, at or below the top signal layer
set wrong {}
set counted {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {edge patterns} $target_pin_edges {
        foreach pattern $patterns { if {$want eq "" && [string match $pattern $name]} { set want $edge } }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge ""
            if {[$box yMin] <= [$die yMin]} { set edge bottom }
            if {[$box yMax] >= [$die yMax]} { set edge top }
            if {[$box xMin] <= [$die xMin]} { set edge left }
            if {[$box xMax] >= [$die xMax]} { set edge right }
            dict incr counted $edge
            if {$edge ne $want || [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend wrong "$name ($edge, [[$box getTechLayer] getName])"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] "signal pins by edge: $counted; off their edge or layer: [lrange $wrong 0 9]"

# Check that no signal wire runs above the top signal layer and that the supplies have M8 and M9
source scripts/wires.tcl
lassign [wire_segments_above $block $top_level] high_wires routed_lines
verdict [expr {$high_wires == 0}] "$high_wires of $routed_lines signal route segments above $target_signal_top"
foreach supply {VDD VSS} {
    set layers {}
    set net [$block findNet $supply]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { dict incr layers [[$shape getTechLayer] getName] }
            }
        }
    }
    set mesh 1
    foreach layer $target_supply_layers { if {![dict exists $layers $layer]} { set mesh 0 } }
    verdict $mesh "$supply has straps on [lsort [dict keys $layers]]"
}

# Trace the scan chains from their inputs
# A chain runs from scan_in[k] through tile pins, which join scan_out[j] to scan_in[j + 1] inside the
# netlist, and scan flops from SI to QN, to scan_out[k]. Between two of these the search looks through
# the buffers and inverters of repair, which may also feed functional loads.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
proc next_link {net port} {
    set front [list $net]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set found {}
        set deeper {}
        foreach net $front {
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { lappend found [list port $bterm] } }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[[$inst getMaster] getName] eq $::macro_tile && [regexp "^${::scan_in_port}\\\[(\[0-9\]+)\\\]\$" $pin -> bit]} {
                    lappend found [list tile $inst $bit]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend deeper $out }
                }
            }
        }
        if {[llength $found]} { return $found }
        set front $deeper
    }
    return {}
}
set stitched {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
    set port "${scan_out_port}\[$chain\]"
    set flops 0
    set tiles_passed 0
    set domains {}
    set last ""
    set reached 0
    set forks 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set links [next_link $net $port]
        if {[llength $links] != 1} { set forks [llength $links]; break }
        lassign [lindex $links 0] kind object bit
        if {$kind eq "port"} { set reached 1; break }
        if {$kind eq "flop"} {
            dict set stitched [$object getName] $chain
            dict incr domains [clock_port [$object findITerm CLK]]
            set last [$object getName]
            incr flops
            set net [[$object findITerm QN] getNet]
        } else {
            if {$bit == 0} { incr tiles_passed }
            set net [[$object findITerm "${scan_out_port}\[$bit\]"] getNet]
        }
    }
    set want [expr {$chain == $target_apb_chain ? "apb_clk" : "core_clk"}]
    set ok [expr {$reached && $flops > 0 && [dict keys $domains] eq [list $want] && ![regexp {\.stage_1\$} $last]}]
    if {$chain != $target_apb_chain} { set ok [expr {$ok && $tiles_passed == 1}] }
    verdict $ok [format "chain %d: %d top flops on %s, %d tile, ends on %s%s" $chain $flops [dict keys $domains] $tiles_passed $last \
        [expr {$reached ? "" : ", open after $step links with $forks ways on"}]]
}
# Spare flops stay off the chains, and the spare check holds them
set loose 0
set spare_flops 0
set in_chain_sync 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master_name] && ![dict exists $stitched [$inst getName]]} {
        incr loose
    }
    if {[string match DFFASR* $master_name] && [$inst findITerm SI] ne "NULL"} { incr in_chain_sync }
}
verdict [expr {$loose == 0}] "$loose scan flops outside every chain, $spare_flops spare flops left out"
verdict [expr {$in_chain_sync == 0}] "$in_chain_sync reset synchronizer flops with a scan input"

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
