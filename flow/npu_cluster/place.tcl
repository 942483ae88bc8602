# Cluster top placement

source flow/npu_cluster/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/npu_cluster/spares.tcl
source flow/npu_cluster/views.tcl
source flow/npu_cluster/scan.tcl
source flow/npu_cluster/channels.tcl
set out_dir $::env(STAGE_OUT)
stage_open $::env(STAGE_IN) $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {double([[$block getDieArea] xMax]) / $dbu}]
set tile_width [expr {double([[$db findMaster $macro_tile] getWidth]) / $dbu}]
set tile_height [expr {double([[$db findMaster $macro_tile] getHeight]) / $dbu}]
source flow/npu_cluster/geometry.tcl

# Sort the top's own cells into the hub, the band and the drain strip
# Cells take their unit from their names. A cell whose name carries no unit (the inverters and glue of
# the top module) joins the side that most of its neighbours are on, and the band otherwise.
set side {}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set name [string map {\\ ""} [$inst getName]]
    set hub 0
    foreach pattern $place_hub_patterns { if {[regexp $pattern $name]} { set hub 1 } }
    set drain 0
    foreach pattern $place_drain_patterns { if {[regexp $pattern $name]} { set drain 1 } }
    if {$hub} {
        dict set side $inst hub
    } elseif {$drain} {
        dict set side $inst drain
    } elseif {[regexp {\.} $name]} {
        dict set side $inst band
    } else {
        lappend loose $inst
    }
}
foreach pass {1 2 3} {
    set still {}
    foreach inst $loose {
        set votes {hub 0 band 0}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $side $neighbour]} { dict incr votes [expr {[dict get $side $neighbour] eq "hub" ? "hub" : "band"}] }
            }
        }
        if {[dict get $votes hub] + [dict get $votes band] == 0} { lappend still $inst; continue }
        dict set side $inst [expr {[dict get $votes hub] > [dict get $votes band] ? "hub" : "band"}]
    }
    set loose $still
}
foreach inst $loose { dict set side $inst band }

# Send each partial-sum bank's own logic to the gap that its pins face
# A bank's wrapper and read-modify-write unit talk to the bank alone. Left to the hub as a whole, bank
# 7's logic settled in the east gap, beside bank 4's pins, and its wires to bank 7's pins crossed bank
# 4's pin column, where the global route overflowed. An unmirrored bank has its pins on the west edge,
# a mirrored one on the east edge. A gap reaches to the next bank or the hub's edge, and from the
# bank's row to the middle of the hub, and two banks that face one gap share it.
set bank_gaps {}
lassign $hub_box hub_x0 hub_y0 hub_x1 hub_y1
set hub_middle [expr {($hub_y0 + $hub_y1) / 2}]
set bank_boxes {}
foreach inst [macro_instances $floorplan_bank] {
    set box [$inst getBBox]
    lappend bank_boxes [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach entry $bank_boxes {
    lassign $entry inst x0 y0 x1 y1
    if {![regexp {u_psum_bank_([0-9]+)\.} [$inst getName] -> index]} { error "place: no bank index in [$inst getName]" }
    set south [expr {$y0 < $hub_middle}]
    if {[$inst getOrient] in {R0 MX}} {
        set gap_x0 $hub_x0
        set gap_x1 $x0
        foreach other $bank_boxes {
            lassign $other - ox0 oy0 ox1 -
            if {[expr {$oy0 < $hub_middle}] == $south && $ox1 <= $x0} { set gap_x0 [expr {max($gap_x0, $ox1)}] }
        }
    } else {
        set gap_x0 $x1
        set gap_x1 $hub_x1
        foreach other $bank_boxes {
            lassign $other - ox0 oy0 ox1 -
            if {[expr {$oy0 < $hub_middle}] == $south && $ox0 >= $x1} { set gap_x1 [expr {min($gap_x1, $ox0)}] }
        }
    }
    set gap [list $gap_x0 [expr {$south ? $hub_y0 : $hub_middle}] $gap_x1 [expr {$south ? $hub_middle : $hub_y1}]]
    set gap_name gap_[format %.0f $gap_x0]_[expr {$south ? "south" : "north"}]
    dict set bank_gaps $gap_name $gap
    dict set bank_gap_of $index $gap_name
    puts [format "place: bank %s guided into %s, x %.1f to %.1f um, y %.1f to %.1f um" $index $gap_name \
        [lindex $gap 0] [lindex $gap 2] [lindex $gap 1] [lindex $gap 3]]
}
dict for {inst name} $side {
    if {$name ne "hub"} continue
    set cell_name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(?:g_rmw\[|u_psum_bank_)([0-9]+)} $cell_name -> index]} { dict set side $inst [dict get $bank_gap_of $index] }
}

# Guide each side into its boxes
# The regions hold for the first global placement only. A region shuts out every cell that it does not
# hold, so the buffers of timing-driven placement and of repair would find no rows; the second
# placement goes on from the first one's places without them.
set regions {}
foreach {name boxes} [list hub [list $hub_box] band $band_boxes drain [list $drain_box] {*}[concat {*}[lmap {gap_name gap} $bank_gaps { list $gap_name [list $gap] }]]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    dict set regions $name [list $region $group]
}
dict for {inst name} $side { [lindex [dict get $regions $name] 1] addInst $inst }
foreach name [dict keys $regions] {
    puts "place: [llength [[lindex [dict get $regions $name] 1] getInsts]] cells guided into the $name"
}

# Place once for the scan order
global_placement -density $place_density -skip_io -random_seed $place_seed
dict for {name pair} $regions {
    odb::dbGroup_destroy [lindex $pair 1]
    odb::dbRegion_destroy [lindex $pair 0]
}
scan_stitch_top $block $out_dir/scan_chains.txt

# Move the cells that must start at a pin next to it
foreach {pattern port} $place_at_pins {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            $inst setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $moved * $row_height}]
            incr moved
        }
    }
    if {!$moved} { error "place: no instance matches $pattern" }
    puts "place: $moved cells of $pattern start at $port"
}

# Buffer every port, the test inputs too, since they switch in shift
buffer_ports

# Keep the port buffers through the repairs
# Setup repair took out the buffers of apb_paddr[8] and apb_paddr[9] on one netlist, and sign-off asks
# for a buffer at every port that switches. The nets between the ports and their buffers stay as they are.
set kept_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    if {![string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr kept_ports
}
puts "place: $kept_ports nets between ports and their buffers kept as they are"

# Time the functional mode as sign-off does for placement and repair
# scan_en and test_mode are held at 0 from here to the end of setup repair. Their own paths at 943 ps
# are no requirement, since shift runs at 10 ns and test_mode is static, and they drew the repair away
# from the real paths (-93 ps against +20 ps on one netlist). The flow SDC still leaves them free, so
# hold repair after the clock tree sees the shift paths.
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs

# Place for timing and routes
global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric $place_routability_target \
    -density $place_density -random_seed $place_seed

# Lift the channels' soft blockages
# They bind only global placement, and a blockage left in the database is drawn into the GDS.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Clear the channels of all but repeaters
# Their soft blockages bind only the first global placement, and the later steps leave some logic
# there. Hard blockages for one more legalization, with the channels' buffers and inverters held in
# place, move every other cell out. On one netlist that alone cost 136 ps of setup slack, so the
# setup repair runs once more before the blockages go.
set held {}
set channel_boxes [channel_boxes]
foreach inst [channel_cells $channel_boxes] {
    if {[$inst isFixed] || ![regexp $channel_repeaters [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
set hard_blockages [lmap channel $channel_boxes {
    odb::dbBlockage_create $block {*}[lmap value $channel { expr {round($value * $dbu)} }]
}]
detailed_placement

# Repair again what the moved cells lost, while the channels stay closed to them
estimate_parasitics -placement
repair_timing -setup
detailed_placement
spares_insert $channel_boxes
spares_check_reach $channel_boxes $spare_reach_limit
foreach blockage $hard_blockages { odb::dbBlockage_destroy $blockage }
foreach inst $held { $inst setPlacementStatus PLACED }
puts "place: [llength $held] repeaters stay in the channels"
check_placement
unset_case_analysis $test_inputs

# Join the supplies and check that no supply pin is left open
global_connect
check_supplies place

# Save, and report with the test inputs free as the flow SDC leaves them
estimate_parasitics -placement
stage_save $out_dir
stage_report $out_dir place

# Report as sign-off sees the functional mode, with scan_en and test_mode held at 0
set ::SIGNOFF_MODE func
read_sdc $flow_sdc
stage_report $out_dir/signoff place_func
