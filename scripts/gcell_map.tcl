# Gcell demand map of a global route

set odb_file $::env(MAP_ODB)
set out_file $::env(MAP_OUT)
set layers [split $::env(MAP_LAYERS) " "]
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { puts "gcell_map: FAIL $odb_file holds no gcell grid"; exit 1 }
set xs [$grid getGridX]
set ys [$grid getGridY]

# Keep each layer's routed usage and tracks
set routed {}
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { puts "gcell_map: FAIL no layer $name"; exit 1 }
    for {set x 0} {$x < [llength $xs]} {incr x} {
        for {set y 0} {$y < [llength $ys]} {incr y} {
            dict set routed $name $x,$y [list [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
        }
    }
}

# Find the tracks that the supply grid and the macros block, by a route of no net on the same grid
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
global_route -skip_large_fanout_nets 0 -allow_congestion -critical_nets_percentage 0
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != [llength $xs] || [llength [$grid getGridY]] != [llength $ys]} {
    puts "gcell_map: FAIL the reference route laid another gcell grid"
    exit 1
}

# Count each layer's gcells above 90% of their free tracks
# A gcell that the supply grid or a macro blocks whole has no free track and is not counted.
foreach name $layers {
    set layer [$tech findLayer $name]
    set counted 0
    set above 0
    for {set x 0} {$x < [llength $xs]} {incr x} {
        for {set y 0} {$y < [llength $ys]} {incr y} {
            lassign [dict get $routed $name $x,$y] capacity usage
            set blocked [$grid getUsage $layer $x $y]
            set free [expr {$capacity - $blocked}]
            if {$free <= 0} continue
            incr counted
            if {max(0, $usage - $blocked) > 0.9 * $free} { incr above }
        }
    }
    puts [format "gcell_map: %s, %d of %d gcells with free tracks above 90%% of them (%.2f%%)" $name $above $counted \
        [expr {$counted ? 100.0 * $above / $counted : 0}]]
}

# Write each gcell's demand over its free tracks, horizontal and vertical layers apart
set dbu [$block getDbUnitsPerMicron]
set channel [open $out_file w]
puts $channel "x0,y0,x1,y1,h_demand,h_free,v_demand,v_free"
set die [$block getDieArea]
for {set x 0} {$x < [llength $xs]} {incr x} {
    set x1 [expr {$x + 1 < [llength $xs] ? [lindex $xs [expr {$x + 1}]] : [$die xMax]}]
    for {set y 0} {$y < [llength $ys]} {incr y} {
        set y1 [expr {$y + 1 < [llength $ys] ? [lindex $ys [expr {$y + 1}]] : [$die yMax]}]
        set sums {h_demand 0 h_free 0 v_demand 0 v_free 0}
        foreach name $layers {
            set layer [$tech findLayer $name]
            set side [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
            lassign [dict get $routed $name $x,$y] capacity usage
            set blocked [$grid getUsage $layer $x $y]
            dict set sums ${side}_demand [expr {[dict get $sums ${side}_demand] + max(0, $usage - $blocked)}]
            dict set sums ${side}_free [expr {[dict get $sums ${side}_free] + max(0, $capacity - $blocked)}]
        }
        puts $channel [format "%.3f,%.3f,%.3f,%.3f,%g,%g,%g,%g" [expr {double([lindex $xs $x]) / $dbu}] \
            [expr {double([lindex $ys $y]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
            {*}[dict values $sums]]
    }
}
close $channel
puts "gcell_map: wrote [llength $xs] x [llength $ys] gcells of $odb_file to $out_file"
