# Global route congestion check

set odb_file $::env(CHECK_ODB)
set layers [split $::env(CHECK_LAYERS) " "]
set full [expr {double($::env(CHECK_FULL))}]
set share_max [expr {double($::env(CHECK_SHARE))}]
puts "check: $odb_file, layers $layers, gcells above [expr {100 * $full}]% of their free tracks at most [expr {100 * $share_max}]%, no overflow"

# Read the routed design and its gcell grid
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { puts "FAIL $odb_file holds no gcell grid, so it was not routed globally"; exit 1 }
set columns [llength [$grid getGridX]]
set lines [llength [$grid getGridY]]
if {$columns < 2 || $lines < 2} { puts "FAIL the gcell grid is $columns x $lines"; exit 1 }

# Keep the routed usage of each gcell
# The grid holds, for each layer and gcell, its tracks and the tracks taken, where the supply
# grid's blocked tracks count as taken.
# A layer with no track in any gcell was no routing layer of that route, so nothing was routed on it.
set routed {}
set unrouted {}
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { puts "FAIL no layer $name"; exit 1 }
    set tracks 0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $lines} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set tracks [expr {$tracks + $capacity}]
            dict set routed $name $x $y [list $capacity [$grid getUsage $layer $x $y]]
        }
    }
    if {$tracks == 0} {
        lappend unrouted $name
        puts "check: $name was no routing layer of the route, so its demand is zero in every gcell"
    }
}

# Find the blocked tracks by routing no net at all on the same grid
# A gcell that the grid blocks whole has no track to route on, so it counts neither as full nor as free.
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
global_route -skip_large_fanout_nets 0 -allow_congestion -critical_nets_percentage 0
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $lines} {
    puts "FAIL the reference route laid another gcell grid"
    exit 1
}

# Count, for each layer, the gcells over the bound and the tracks over the free ones
set failures 0
set total_demand 0
puts [format "%-6s %8s %8s %7s %10s %7s %9s" layer gcells usage% peak% "over bound" share% overflow]
foreach name $layers {
    set layer [$tech findLayer $name]
    set counted 0
    set above 0
    set overflow 0
    set free_sum 0
    set demand_sum 0
    set peak 0.0
    set below_blockage 0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $lines} {incr y} {
            lassign [dict get $routed $name $x $y] capacity usage
            set blocked [$grid getUsage $layer $x $y]
            if {$name in $unrouted} {
                set capacity [$grid getCapacity $layer $x $y]
                set usage $blocked
            }
            set free [expr {$capacity - $blocked}]
            set demand [expr {$usage - $blocked}]
            if {$demand < 0} { incr below_blockage; continue }
            if {$demand > $free} { set overflow [expr {$overflow + $demand - max($free, 0)}] }
            if {$free <= 0} continue
            incr counted
            set free_sum [expr {$free_sum + $free}]
            set demand_sum [expr {$demand_sum + $demand}]
            set ratio [expr {double($demand) / $free}]
            set peak [expr {max($peak, $ratio)}]
            if {$ratio > $full} { incr above }
        }
    }
    if {$below_blockage} { puts "FAIL $name: $below_blockage gcells carry less than their blocked tracks"; incr failures; continue }
    if {$counted == 0} { puts "FAIL $name has no gcell with free tracks"; incr failures; continue }
    set total_demand [expr {$total_demand + $demand_sum}]
    set share [expr {double($above) / $counted}]
    set ok [expr {$share <= $share_max && $overflow == 0}]
    if {!$ok} { incr failures }
    puts [format "%-6s %8d %8.1f %7.1f %10d %7.2f %9s %s" $name $counted [expr {100.0 * $demand_sum / $free_sum}] \
        [expr {100 * $peak}] $above [expr {100 * $share}] $overflow [expr {$ok ? "ok" : "FAIL"}]]
}

# Refuse a grid that carries no routes
if {$total_demand == 0} { puts "FAIL no gcell carries a route"; incr failures }

puts "check: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
