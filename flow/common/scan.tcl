# Scan insertion by odb

# Swap each plain flop for its scan twin of the same size and flavour, keeping its name
proc scan_swap_flops {swap enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set at [string first _ASAP7 $master_name]
        if {$at < 0 || ![dict exists $swap [string range $master_name 0 $at-1]]} continue
        set twin [$db findMaster [dict get $swap [string range $master_name 0 $at-1]][string range $master_name $at end]]
        if {$twin eq "NULL"} { error "scan_swap_flops: no scan twin for $master_name" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops for their scan twins"
    return $swapped
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Stitch the scan flops into chains by place: each clock domain gets its share of the chains, each chain
# a strip of the core by x, climbing its west half and coming down its east half so that both ends are south
proc scan_stitch {chains in_port out_port buffer_cell} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan_stitch: [$inst getName] has no clock from a port" }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $x $y $inst]
    }
    if {[dict size $domains] > $chains} { error "scan_stitch: [dict size $domains] clock domains for $chains chains" }

    # Share the chains out by flop count
    set total 0
    dict for {root flops} $domains { incr total [llength $flops] }
    set shares {}
    set left $chains
    set domain_count [dict size $domains]
    dict for {root flops} $domains {
        incr domain_count -1
        set share [expr {max(1, min($left - $domain_count, round(double($chains) * [llength $flops] / $total)))}]
        dict set shares $root $share
        incr left -$share
    }

    # Order each chain and connect it
    set chain 0
    set record {}
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    dict for {root flops} $domains {
        set flops [lsort -integer -index 0 $flops]
        set count [dict get $shares $root]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * [llength $flops] / $count}]
            set last [expr {($part + 1) * [llength $flops] / $count - 1}]
            set strip [lrange $flops $first $last]
            set half [expr {[llength $strip] / 2}]
            set order [concat [lsort -integer -index 1 [lrange $strip 0 $half-1]] \
                              [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

            # Join scan_in to the first flop, and each flop to the next
            set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
            foreach entry $order {
                set inst [lindex $entry 2]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_${chain}_[llength $record]"]
                    [$inst findITerm QN] connect $net
                }
                lappend record [list $chain [$inst getName]]
            }

            # Drive scan_out from the last flop through a buffer, in place of its tie cell
            set out_net [[$block findBTerm "${out_port}\[$chain\]"] getNet]
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie [$iterm getInst]
                    $iterm disconnect
                    set used 0
                    foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && ![$other isSpecial]} { incr used } }
                    if {!$used} { odb::dbInst_destroy $tie }
                }
            }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
            lassign [lindex $order end] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "scan: chain $chain in $root has [llength $order] flops"
            incr chain
        }
    }
    return $record
}
