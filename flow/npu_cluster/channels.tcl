# Cluster top channel legalization

# Repeaters, the only cells besides taps and fillers that the channels may hold
# Clock inverters count too, because the routed repair also puts them on data nets.
set channel_repeaters {^(BUF|INV|CKINV)}

# Return the channel strips of the placed array, in um
proc channel_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [[ord::get_db] findMaster $::macro_tile]
    set die [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set tile_width [expr {double([$tile getWidth]) / $dbu}]
    set tile_height [expr {double([$tile getHeight]) / $dbu}]
    set floorplan_channel $::floorplan_channel
    set floorplan_channel_placed $::floorplan_channel_placed
    source flow/npu_cluster/geometry.tcl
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
# blockages push every other cell out, and both are lifted again afterwards. The boxes may grow by a
# margin on every side: the tiles moved onto the tracks by up to a pitch, so the real channels reach
# up to 48 nm past the planned ones.
proc legalize_outside_channels {channel_boxes {margin 0.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel_boxes [lmap box $channel_boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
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
