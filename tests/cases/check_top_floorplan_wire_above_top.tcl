# Signal wire above the top signal layer

# Copy the routed top's DEF and move the first signal wire segment on M7 to M8. check_top_floorplan
# must refuse the result.
set source [open $::env(CASE_DEF)]
set target [open $::env(CASE_OUT) w]
set in_nets 0
set moved 0
while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && !$moved && [regexp {^(\s*NEW) M7 (\( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \))\s*$} $line -> head points]} {
        set line "$head M8 $points"
        set moved 1
        puts "case: moved one M7 segment to M8: $points"
    }
    puts $target $line
}
close $source
close $target
if {!$moved} { error "case: no M7 segment found in $::env(CASE_DEF)" }
