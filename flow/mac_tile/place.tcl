# Tile placement

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
set out_dir $::env(STAGE_OUT)
stage_open $::env(STAGE_IN) $flow_sdc
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find each slice: its registers by name, the logic that feeds only them and the logic that only
# they feed, up to the first gate that mixes two rows
proc slice_label {owner inst row} {
    if {![dict exists $owner $inst]} { return $row }
    if {[dict get $owner $inst] eq $row} { return $row }
    return shared
}
set owner [dict create]
set seeds {}
for {set row 0} {$row < $place_slice_rows} {incr row} {
    set pattern [format $place_slice_pattern [expr {$row / ($place_slice_rows / 4)}] [expr {$row % ($place_slice_rows / 4)}]]
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend queue $inst }
    }
    if {![llength $queue]} { error "place: no register of slice $row matches $pattern" }
    lappend seeds {*}$queue
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set label [slice_label $owner $inst $row]
        if {[dict exists $owner $inst] && [dict get $owner $inst] eq $label} continue
        dict set owner $inst $label
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] eq "NULL"} { lappend queue [$driver getInst] }
            }
        }
    }
}
set queue $seeds
while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set row [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[$next findITerm CLK] ne "NULL"} continue
            set label [slice_label $owner $next $row]
            if {[dict exists $owner $next] && [dict get $owner $next] eq $label} continue
            dict set owner $next $label
            lappend queue $next
        }
    }
}

# Fence the slices into a 4 x 4 array
# Quadrant q holds rows 4q to 4q + 3, two pairs a side, so that each pair and then each quadrant sums
# next to its rows and the four quadrant sums meet at the centre. Each fence is sized for its cells at
# the fence density and centred in its place; the channels between fences take the tree and buffers.
set dbu [$block getDbUnitsPerMicron]
set slice_area [dict create]
dict for {inst row} $owner {
    if {$row eq "shared"} continue
    set master [$inst getMaster]
    dict incr slice_area $row [expr {[$master getWidth] * [$master getHeight]}]
}
set pitch_x [expr {[$core dx] / 4}]
set pitch_y [expr {[$core dy] / 4}]
for {set row 0} {$row < $place_slice_rows} {incr row} {
    set quadrant [expr {$row / 4}]
    set column [expr {2 * ($quadrant % 2) + ($row % 2)}]
    set line [expr {2 * ($quadrant / 2) + ($row % 4) / 2}]
    set side [expr {sqrt([dict get $slice_area $row] / $place_fence_density)}]
    set width [expr {min($pitch_x, $side * $pitch_x / sqrt($pitch_x * $pitch_y))}]
    set height [expr {min($pitch_y, $side * $pitch_y / sqrt($pitch_x * $pitch_y))}]
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $width / 2)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y - $height / 2)}]
    set region [odb::dbRegion_create $block slice_$row]
    odb::dbBox_create $region $x $y [expr {round($x + $width)}] [expr {round($y + $height)}]
    set members 0
    dict for {inst owner_row} $owner {
        if {$owner_row == $row} { $region addInst $inst; incr members }
    }
    puts [format "place: slice %d at column %d, line %d holds %d cells in %.1f x %.1f um" \
        $row $column $line $members [expr {$width / $dbu}] [expr {$height / $dbu}]]
}

# Place once for the scan order
global_placement -density $place_density -skip_io
set chains [scan_stitch $scan_chains $scan_in_port $scan_out_port BUFx2_ASAP7_75t_L]

# Record the chain order for the shift simulation
file mkdir $out_dir
set channel [open $out_dir/scan_chains.txt w]
puts $channel "# chain position flop; each flop's QN feeds the next SI, so every stage inverts"
set position 0
set last -1
foreach entry $chains {
    lassign $entry chain flop
    if {$chain != $last} { set position 0; set last $chain }
    puts $channel "$chain $position [string map {\\ {}} $flop]"
    incr position
}
close $channel

# Place for timing and routes
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Lift the fences once the slices stand
# Buffers of the repairs and the clock tree join no fence, so they could only go to the channels.
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
spares_insert {}
check_placement

# Save
global_connect
estimate_parasitics -placement
stage_save $out_dir
stage_report $out_dir place
stage_check $out_dir
