# Cluster top spare sites

# Return the routing demand of each gcell from a global route of the placed logic
# The demand of a gcell is its used tracks over its tracks, summed over the routing layers. The clock
# nets are not built yet and are left out. The route is only a map, whose guides and grid are dropped
# once it is read, and the global route stage routes every net anew.
proc spares_demand_map {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    global_route -skip_large_fanout_nets $::spare_demand_fanout -allow_congestion -critical_nets_percentage 0
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "spares: the trial route left no gcell grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} { lappend layers $layer }
    }
    set demand {}
    set full 0
    for {set column 0} {$column < [llength $xs]} {incr column} {
        for {set line 0} {$line < [llength $ys]} {incr line} {
            set capacity 0
            set usage 0
            foreach layer $layers {
                set capacity [expr {$capacity + [$grid getCapacity $layer $column $line]}]
                set usage [expr {$usage + [$grid getUsage $layer $column $line]}]
            }
            set value [expr {$capacity > 0 ? double($usage) / $capacity : 1.0}]
            if {$value >= 0.9} { incr full }
            dict set demand $column,$line $value
        }
    }
    puts [format "spares: trial route on a %d x %d gcell grid, %d gcells at 90%% of their tracks or more" [llength $xs] [llength $ys] $full]

    # Drop the trial route's guides and grid, so that the placement goes on without them
    set guides 0
    foreach net [$block getNets] {
        incr guides [llength [$net getGuides]]
        $net clearGuides
    }
    $grid resetGrid
    puts "spares: $guides guides of the trial route dropped"
    return [list $xs $ys $demand]
}

# Return the mean demand of the gcells within a window around a point
proc spares_demand_at {map x y half} {
    lassign $map xs ys demand
    set column [expr {max(0, [lsearch -sorted -integer -bisect $xs [expr {int($x)}]])}]
    set line [expr {max(0, [lsearch -sorted -integer -bisect $ys [expr {int($y)}]])}]
    set sum 0.0
    set count 0
    for {set i [expr {$column - $half}]} {$i <= $column + $half} {incr i} {
        for {set j [expr {$line - $half}]} {$j <= $line + $half} {incr j} {
            if {![dict exists $demand $i,$j]} continue
            set sum [expr {$sum + [dict get $demand $i,$j]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 1.0}]
}

# Move each site to the least crowded logic cell near it
# The grid's sites stand at the logic cell nearest each box's centroid, where pin and wire demand
# peak. A site may move up to spare_demand_shift um, so that together with the reach of the sites
# and the spread of a legalized group it stays within the check's 25 um.
rename spares_find_sites spares_find_grid_sites
proc spares_find_sites {cells pitch reach min_cells} {
    set dbu $::spares_dbu
    set map [spares_demand_map]
    set shift [expr {$::spare_demand_shift * $dbu}]
    set sites {}
    set moved 0
    set before 0.0
    set after 0.0
    foreach site [spares_find_grid_sites $cells $pitch $reach $min_cells] {
        lassign $site site_x site_y
        set best $site
        set best_demand [spares_demand_at $map $site_x $site_y $::spare_demand_window]
        set before [expr {$before + $best_demand}]
        foreach cell $cells {
            lassign $cell x y
            if {abs($x - $site_x) > $shift || abs($y - $site_y) > $shift} continue
            if {hypot($x - $site_x, $y - $site_y) > $shift} continue
            set value [spares_demand_at $map $x $y $::spare_demand_window]
            if {$value < $best_demand - 1e-9} {
                set best $cell
                set best_demand $value
            }
        }
        if {$best ne $site} { incr moved }
        set after [expr {$after + $best_demand}]
        lappend sites $best
    }
    set ::spare_sites $sites
    puts [format "spares: %d of %d sites moved to less crowded logic within %.1f um, mean demand %.2f to %.2f" \
        $moved [llength $sites] $::spare_demand_shift [expr {$before / max(1, [llength $sites])}] [expr {$after / max(1, [llength $sites])}]]
    return $sites
}

# Stop unless every logic cell and register lies within reach of a legalized group
# Logic cells are counted as the spare check counts them, repeaters in the channels left out. A
# register counts only groups with a spare flop on its own clock.
proc spares_check_reach {keepouts limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [lmap box $keepouts { lmap value $box { expr {round($value * $dbu)} } }]
    set centres [spares_centres $block $::spare_prefix]
    set clock_centres {}
    foreach inst [$block getInsts] {
        if {![regexp "^$::spare_prefix\(\[0-9\]+\)_" [$inst getName] -> group]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        dict lappend clock_centres [scan_clock_root $clock] [dict get $centres $group]
    }
    set shift 0.0
    dict for {group centre} $centres {
        lassign [lindex $::spare_sites $group] site_x site_y
        set shift [expr {max($shift, hypot([lindex $centre 0] - $site_x, [lindex $centre 1] - $site_y) / $dbu)}]
    }
    puts [format "spares: legalized group centres lie up to %.1f um from their sites" $shift]
    set worst 0.0
    set worst_name ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ${::spare_prefix}* [$inst getName]] || [$master isBlock] || ![$inst isPlaced]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [spares_inside $boxes $x $y]} continue
        set nearest [expr {sqrt([lindex [spares_nearest [dict values $centres] $x $y] 1]) / $dbu}]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match ICG* [$master getName]]} {
            set port [scan_clock_root $clock]
            set own [expr {[dict exists $clock_centres $port] ? [dict get $clock_centres $port] : {}}]
            set nearest [expr {max($nearest, [llength $own] ? sqrt([lindex [spares_nearest $own $x $y] 1]) / $dbu : Inf)}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    puts [format "spares: farthest cell %s, %.1f um from a legalized group that serves it (at most %.1f um)" $worst_name $worst $limit]
    if {$worst > $limit} { error "spares: $worst_name lies [format %.1f $worst] um from the nearest group that serves it, over $limit um" }
}
