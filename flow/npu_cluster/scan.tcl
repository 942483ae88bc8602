# Cluster top scan chains

# A stitch unit is one scan flop, or the two stages of a synchronizer in order, so that a first stage
# feeds only its second stage and no chain ends on it.
proc scan_units {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
    }
    set units {}
    dict for {name inst} $flops {
        if {[regexp {^(.*)\.stage_2\$} $name]} continue
        set members [list $inst]
        if {[regexp {^(.*)\.stage_1(\$.*)$} $name -> prefix suffix]} {
            set second [dict filter $flops key "$prefix.stage_2\$*"]
            if {[dict size $second] != 1} { error "scan: no single second stage for $name" }
            lappend members [lindex [dict values $second] 0]
        }
        set root [scan_clock_root [[lindex $members 0] findITerm CLK]]
        if {$root eq ""} { error "scan: $name has no clock from a port" }
        lassign [[lindex $members 0] getLocation] x y
        lappend units [list $root $x $y $members]
    }
    return $units
}

# Order units along rows of the given height, alternating in x, from the row nearest to y0
proc scan_serpentine {units row_height y0} {
    set rows {}
    foreach unit $units { dict lappend rows [expr {int([lindex $unit 2] / $row_height)}] $unit }
    set keys [lsort -integer [dict keys $rows]]
    if {abs([lindex $keys 0] * $row_height - $y0) > abs([lindex $keys end] * $row_height - $y0)} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set row [lreverse $row] }
        set order [concat $order $row]
        set east [expr {!$east}]
    }
    return $order
}

# Return the net of an instance pin, making one if the pin is open
proc scan_pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output port from a net through a new buffer, in place of the tie that holds it low
# The tie may reach the port through a buffer. Whatever then drives nothing is removed.
proc scan_drive_output {block port net buffer_master name} {
    set out_net [[$block findBTerm $port] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { error "scan: $port is driven by [$inst getName], not by a tie" }
        $driver disconnect
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set source_net [$input getNet]
            $input disconnect
            if {![llength [$source_net getBTerms]] && [llength [$source_net getITerms]] == 1} {
                set tie [[$source_net getFirstOutput] getInst]
                odb::dbNet_destroy $source_net
                odb::dbInst_destroy $tie
            }
        }
        odb::dbInst_destroy $inst
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    return $buffer
}

# Stitch the chains
# Chain k of core_clk enters at scan_in[k], runs through the four chains of the tile whose scan_in[0]
# is on that port, which the RTL already joins in series, and then through the top's core_clk units
# nearest to that tile's last scan output. The apb_clk units form the last chain. The chain order is
# written to the record file, one flop a line.
proc scan_stitch_top {block record_file} {
    global scan_in_port scan_out_port scan_tile_chains scan_core_chains scan_apb_chain macro_tile
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set units [scan_units $block]

    # Find each tile's chain and the place of its last scan output
    set anchors {}
    foreach inst [macro_instances $macro_tile] {
        set first_net [[$inst findITerm "${scan_in_port}\[0\]"] getNet]
        set chain ""
        if {$first_net ne "NULL"} {
            foreach bterm [$first_net getBTerms] { regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> chain }
        }
        if {$chain eq "" || $chain >= $scan_core_chains} { error "scan: [$inst getName] has no scan_in port on its first chain" }
        set last [$inst findITerm "${scan_out_port}\[[expr {$scan_tile_chains - 1}]\]"]
        lassign [$last getAvgXY] found x y
        dict set anchors $chain [list $inst [scan_pin_net $block $last "scan_tile_end_$chain"] $x $y]
    }
    if {[dict size $anchors] != $scan_core_chains} { error "scan: [dict size $anchors] tiles for $scan_core_chains core_clk chains" }

    # Share the core_clk units among the tiles, nearest first, in equal parts
    set core_units [lmap unit $units { expr {[lindex $unit 0] eq "core_clk" ? $unit : [continue]} }]
    set apb_units [lmap unit $units { expr {[lindex $unit 0] eq "apb_clk" ? $unit : [continue]} }]
    if {[llength $core_units] + [llength $apb_units] != [llength $units]} { error "scan: scan flops on a clock other than core_clk and apb_clk" }
    set capacity [expr {int(ceil(double([llength $core_units]) / $scan_core_chains))}]
    set pairs {}
    set index 0
    foreach unit $core_units {
        dict for {chain anchor} $anchors {
            lappend pairs [list [expr {abs([lindex $unit 1] - [lindex $anchor 2]) + abs([lindex $unit 2] - [lindex $anchor 3])}] $index $chain]
        }
        incr index
    }
    set taken {}
    set shares {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index chain
        if {[dict exists $taken $index] || ([dict exists $shares $chain] && [llength [dict get $shares $chain]] >= $capacity)} continue
        dict set taken $index 1
        dict lappend shares $chain [lindex $core_units $index]
    }

    # Connect each chain and drive its scan output
    set record [open $record_file w]
    set row_height [expr {5 * $dbu}]
    for {set chain 0} {$chain <= $scan_apb_chain} {incr chain} {
        if {$chain < $scan_core_chains} {
            lassign [dict get $anchors $chain] tile net x y
            set order [scan_serpentine [dict get $shares $chain] $row_height $y]
            puts $record "$chain [$tile getName]"
        } else {
            set net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
            set order [scan_serpentine $apb_units $row_height 0]
        }
        set count 0
        foreach unit $order {
            foreach inst [lindex $unit 3] {
                [$inst findITerm SI] connect $net
                set net [scan_pin_net $block [$inst findITerm QN] "scan_${chain}_$count"]
                puts $record "$chain [$inst getName]"
                incr count
            }
        }
        set buffer [scan_drive_output $block "${scan_out_port}\[$chain\]" $net $buffer_master "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex [lindex $order end] 3 end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain has $count flops of the top[expr {$chain < $scan_core_chains ? " behind [$tile getName]" : ""}]"
    }
    close $record
}
