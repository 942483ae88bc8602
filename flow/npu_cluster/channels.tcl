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
