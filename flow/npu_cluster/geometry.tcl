# Cluster top geometry

# Derive the array, the hub and the band from the die and the tile
# The array is flush with the north and east edges, so the band takes what the die leaves at the
# south and west.
set channel [expr {[info exists floorplan_channel_placed] ? $floorplan_channel_placed : $floorplan_channel}]
set array_x [expr {$die - 3 * $tile_width - 2 * $channel}]
set array_y [expr {$die - 3 * $tile_height - 2 * $channel}]
set hub_box [list [expr {$array_x + $tile_width + $channel}] [expr {$array_y + $tile_height + $channel}] \
                  [expr {$array_x + 2 * $tile_width + $channel}] [expr {$array_y + 2 * $tile_height + $channel}]]
set band_boxes [list [list 0 0 $array_x $die] [list $array_x 0 $die $array_y]]

# Split a strip under the hub off the south band for the vector engine's unpacker
if {[info exists place_drain_height]} {
    lassign $hub_box hub_x0 - hub_x1
    set drain_y [expr {$array_y - $place_drain_height}]
    set drain_box [list $hub_x0 $drain_y $hub_x1 $array_y]
    set band_boxes [list [list 0 0 $array_x $die] [list $array_x 0 $hub_x0 $array_y] [list $hub_x1 0 $die $array_y] \
        [list $hub_x0 0 $hub_x1 $drain_y]]
}

# Channel strips, two across the array and two along it
set channel_boxes {}
for {set gap 1} {$gap <= 2} {incr gap} {
    set x [expr {$array_x + $gap * $tile_width + ($gap - 1) * $channel}]
    set y [expr {$array_y + $gap * $tile_height + ($gap - 1) * $channel}]
    lappend channel_boxes [list $x $array_y [expr {$x + $channel}] $die]
    lappend channel_boxes [list $array_x $y $die [expr {$y + $channel}]]
}
