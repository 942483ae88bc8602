# Cluster top channel legalization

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
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach channel $channel_boxes {
            lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            $inst setPlacementStatus FIRM
            lappend held $inst
            break
        }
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
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set tile_width [expr {double([[$db findMaster $::macro_tile] getWidth]) / $dbu}]
    set tile_height [expr {double([[$db findMaster $::macro_tile] getHeight]) / $dbu}]
    foreach name {floorplan_channel floorplan_channel_placed} { set $name [set ::$name] }
    source flow/npu_cluster/geometry.tcl
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|BUF|INV|CKINV|TAPCELL)} [$master getName]]} continue
        set box [$inst getBBox]
        foreach channel $channel_boxes {
            lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            lappend intruders $inst
            break
        }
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
