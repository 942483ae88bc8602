# Cluster top channel legalization

# Repeaters, the only cells besides taps and fillers that the channels may hold
# Clock inverters count too, because the routed repair also puts them on data nets.
set channel_repeaters {^(BUF|INV|CKINV)}

# Return the channel strips between the placed tiles, in um
# The strips run from tile edge to tile edge as placed, since the tiles moved onto the tracks by up to a
# pitch and the planned channels missed up to 48 nm of the real ones. Two run across the array from its
# south edge to the die's north edge, and two along it from its west edge to the die's east edge.
proc channel_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_tile} { lappend tiles [$inst getBBox] }
    }
    if {[llength $tiles] != 8} { error "channels: [llength $tiles] tiles placed, not 8" }
    set array_x0 [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
    set array_y0 [tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]]
    set columns [lsort -integer -unique [lmap box $tiles { expr {([$box xMin] + [$box xMax]) / 2} }]]
    set rows [lsort -integer -unique [lmap box $tiles { expr {([$box yMin] + [$box yMax]) / 2} }]]
    set channel_boxes {}
    foreach low {0 1} {
        set high [expr {$low + 1}]
        set x0 [tcl::mathfunc::max {*}[lmap box $tiles { expr {([$box xMin] + [$box xMax]) / 2 == [lindex $columns $low] ? [$box xMax] : -1} }]]
        set x1 [tcl::mathfunc::min {*}[lmap box $tiles { expr {([$box xMin] + [$box xMax]) / 2 == [lindex $columns $high] ? [$box xMin] : [$die xMax]} }]]
        lappend channel_boxes [lmap value [list $x0 $array_y0 $x1 [$die yMax]] { expr {double($value) / $dbu} }]
        set y0 [tcl::mathfunc::max {*}[lmap box $tiles { expr {([$box yMin] + [$box yMax]) / 2 == [lindex $rows $low] ? [$box yMax] : -1} }]]
        set y1 [tcl::mathfunc::min {*}[lmap box $tiles { expr {([$box yMin] + [$box yMax]) / 2 == [lindex $rows $high] ? [$box yMin] : [$die yMax]} }]]
        lappend channel_boxes [lmap value [list $array_x0 $y0 [$die xMax] $y1] { expr {double($value) / $dbu} }]
    }
    return $channel_boxes
}

# Return the cells, macros aside, that overlap any of the boxes (in um)
proc channel_cells {channel_boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [lmap channel $channel_boxes { lmap value $channel { expr {round($value * $dbu)} } }]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach channel $boxes {
            lassign $channel x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            lappend cells $inst
            break
        }
    }
    return $cells
}

# Legalize with the channels closed to all but repeaters
# The channels' soft blockages bind only global placement. The repeaters in them are held, hard
# blockages push every other cell out, and both are lifted again afterwards.
proc legalize_outside_channels {channel_boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set held {}
    foreach inst [channel_cells $channel_boxes] {
        if {[$inst isFixed] || ![regexp $::channel_repeaters [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    set blockages [lmap channel $channel_boxes {
        odb::dbBlockage_create $block {*}[lmap value $channel { expr {round($value * $dbu)} }]
    }]
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "channels: [llength $held] repeaters held in the channels"
}

# Move the cells that the routed repair left in the channels, and route their nets again
# The repair sizes and moves cells and legalizes them on its own, and one upsized gate of the hub
# landed in the row that straddles a channel's edge. Hard blockages during the repair kept it from
# mending setup at all, so the cells move out after it, and their nets are routed again.
proc level_eco_channels {} {
    set channel_boxes [channel_boxes]
    set intruders {}
    foreach inst [channel_cells $channel_boxes] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL)} $name] || [regexp $::channel_repeaters $name]} continue
        lappend intruders $inst
    }
    puts "channels: [llength $intruders] other cells in the channels after the repair"
    if {![llength $intruders]} return
    global_route -start_incremental
    legalize_outside_channels $channel_boxes
    set nets {}
    foreach inst $intruders {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route
    puts "channels: [llength $intruders] cells moved out, [dict size $nets] nets routed again"
}
