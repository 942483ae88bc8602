# Cluster top floorplan

source flow/npu_cluster/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/npu_cluster/views.tcl
source flow/npu_cluster/channels.tcl
set out_dir $::env(STAGE_OUT)

# Read the views and the netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_verilog $::env(STAGE_IN)
link_design $flow_design
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Size the die from the tile
# With a tile of side T the die is 3 T + 2 x 10 + 40 um on a side (294 um at T = 78 um). The larger
# side of the tile sets the die, so a tile that is not quite square leaves the band a little wider.
# The core keeps a margin for the pins on the south and west edges, and a narrower one on the north
# and east edges, which the tiles fill. Both are whole rows and sites, and the die is rounded up to
# the row step (0.27 um), which leaves the band 0.03 um wider at T = 78 um.
set tile_master [$db findMaster $macro_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_side [expr {max($tile_width, $tile_height)}]
set site NULL
foreach lib [$db getLibs] { if {[$lib findSite $floorplan_site] ne "NULL"} { set site [$lib findSite $floorplan_site] } }
set row_step [um [$site getHeight]]
set die [expr {3 * $tile_side + 2 * $floorplan_channel + $floorplan_band}]
set die [expr {$floorplan_margin + ceil(($die - $floorplan_margin) / $row_step - 1e-6) * $row_step}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f um square" $tile_width $tile_height $die]
initialize_floorplan -site $floorplan_site \
    -die_area [list 0 0 $die $die] \
    -core_area [list $floorplan_margin $floorplan_margin [expr {$die - $floorplan_edge_margin}] [expr {$die - $floorplan_edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_signal -clock $routing_clock

source flow/npu_cluster/geometry.tcl

# Place the tiles
# Each copy is mirrored so that its pin corner, south-east at R0, faces the hub: copies east of the
# hub are flipped about the y axis, and copies south of it about the x axis. The copies on the north
# and east edges reach beyond the core, where place_macro refuses them, so they are placed directly.
set tiles [macro_instances $macro_tile]
if {[llength $tiles] != [llength $tile_slots]} {
    error "floorplan: [llength $tiles] instances of $macro_tile for [llength $tile_slots] slots"
}
foreach inst $tiles slot $tile_slots {
    lassign $slot column row
    set orient [dict get {00 R0 10 MY 01 MX 11 R180} [expr {$column > 1}][expr {$row < 1}]]
    set x [expr {$array_x + $column * ($tile_width + $channel)}]
    set y [expr {$array_y + $row * ($tile_height + $channel)}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    puts [format "floorplan: %s in slot %d %d at %.3f %.3f, %s" [$inst getName] $column $row [um [$box xMin]] [um [$box yMin]] $orient]
}

# Place the partial-sum banks in the hub
# Each row is two back-to-back pairs. The west bank of a pair is R0 with its pins west, the east one MY
# with its pins east, so the middle gap takes the pins and the logic of two banks and each outer gap
# those of one. The middle gap is twice as wide as each outer one: with three equal gaps its logic
# stood twice as dense, and every gcell edge over the global route's capacity lay at its pin columns.
# The two banks of a pair stand a little apart, because each moves onto the tracks by its own amount,
# and abutting banks ended 8 nm apart.
lassign $hub_box hub_x hub_y
set bank_master [$db findMaster $floorplan_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_gap [expr {($tile_width - 4 * $bank_width - 2 * $floorplan_bank_pair_gap) / 4}]
set banks [macro_instances $floorplan_bank]
if {[llength $banks] != [llength $bank_places]} {
    error "floorplan: [llength $banks] instances of $floorplan_bank for [llength $bank_places] places"
}
foreach inst $banks place $bank_places {
    lassign $place side position
    set pair [expr {$position / 2}]
    set x [expr {$hub_x + $bank_gap + $pair * (2 * $bank_width + $floorplan_bank_pair_gap + 2 * $bank_gap) + \
        ($position % 2) * ($bank_width + $floorplan_bank_pair_gap)}]
    set y [expr {$side eq "south" ? $hub_y : $hub_y + $tile_height - $bank_height}]
    set orient [expr {$position % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %s in the hub at %.3f %.3f, %s" [$inst getName] $x $y $orient]
}

# Stack the large SRAMs in the west band
# The weight banks sit lowest, next to the load link's pins, and the activation banks above them, level
# with the hub. All four are MY, so their pins face the band's logic to the east.
set sram_y $floorplan_margin
foreach master_name [lsort -unique $floorplan_sram_order] { set sram_queue($master_name) [macro_instances $master_name] }
foreach master_name $floorplan_sram_order {
    if {![llength $sram_queue($master_name)]} { error "floorplan: too few instances of $master_name" }
    set inst [lindex $sram_queue($master_name) 0]
    set sram_queue($master_name) [lrange $sram_queue($master_name) 1 end]
    place_macro -macro_name [$inst getName] -location [list $floorplan_margin $sram_y] -orientation MY -exact
    puts [format "floorplan: %s in the west band at %.3f %.3f, MY" [$inst getName] $floorplan_margin $sram_y]
    set sram_y [expr {$sram_y + [um [[$inst getMaster] getHeight]] + $floorplan_sram_gap}]
}
foreach master_name [array names sram_queue] {
    if {[llength $sram_queue($master_name)]} { error "floorplan: [llength $sram_queue($master_name)] instances of $master_name left over" }
}
set sram_top [expr {$sram_y - $floorplan_sram_gap}]

# Move every macro onto the routing tracks
# The first signal pin on each of the track layers sets the move along that layer's tracks: M4 runs
# across and sets y, M5 runs up and sets x. Each move is less than one pitch, toward the hub.
proc track_move {position pitch offset toward} {
    set residual [expr {fmod($position - $offset, $pitch)}]
    if {$residual < 0} { set residual [expr {$residual + $pitch}] }
    if {$residual < 1e-6 || $pitch - $residual < 1e-6} { return 0.0 }
    expr {$toward > 0 ? $pitch - $residual : -$residual}
}
set hub_center [list [expr {([lindex $hub_box 0] + [lindex $hub_box 2]) / 2}] [expr {([lindex $hub_box 1] + [lindex $hub_box 3]) / 2}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set center [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set move {0.0 0.0}
    foreach layer_name $floorplan_track_layers {
        set layer [[$db getTech] findLayer $layer_name]
        set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? 1 : 0}]
        set grid [$block findTrackGrid $layer]
        set pitch [um [expr {$axis ? [lindex [$grid getGridPatternY 0] 2] : [lindex [$grid getGridPatternX 0] 2]}]]
        set offset [um [expr {$axis ? [lindex [$grid getGridPatternY 0] 0] : [lindex [$grid getGridPatternX 0] 0]}]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] eq $layer_name} { set pin_box 1 }
                }
            }
            if {$pin_box eq ""} continue
            set pin [$iterm getBBox]
            set position [um [expr {$axis ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]]
            set toward [expr {[lindex $hub_center $axis] >= [lindex $center $axis] ? 1 : -1}]
            lset move $axis [track_move $position $pitch $offset $toward]
            break
        }
    }
    # Put the M4 pins of a macro without M5 pins midway between two M5 tracks
    # The router reaches such pins planar on M4. A pin whose centre lay 9 nm from an M5 track drew an
    # access via whose M4 landing came too close to the macro's own shapes (some 700 markers on two
    # banks), while pins 16 nm and more from a track routed clean.
    if {[lindex $move 0] == 0.0} {
        set layer [[$db getTech] findLayer M5]
        set grid [$block findTrackGrid $layer]
        set pitch [um [lindex [$grid getGridPatternX 0] 2]]
        set offset [um [lindex [$grid getGridPatternX 0] 0]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            set position [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            lset move 0 [track_move [expr {$position - $pitch / 2}] $pitch $offset 1]
            break
        }
    }
    lassign $move dx dy
    if {$dx != 0 || $dy != 0} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + [dbu $dx]}] [expr {[$box yMin] + [dbu $dy]}]
        puts [format "floorplan: %s moved by %.3f %.3f um onto the tracks" [$inst getName] $dx $dy]
    }
}

# Fix every macro and check that none overlaps another or leaves the die
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "floorplan: macro [$inst getName] was not placed" }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $die] || [$box yMax] > [dbu $die]} {
        error "floorplan: macro [$inst getName] leaves the die"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "floorplan: macros [$inst getName] and $other overlap"
        }
    }
    lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep the channels for wires and repeaters
# Soft blockages keep the placer's own cells out, and leave room for the buffers of timing repair.
foreach box [channel_boxes] { create_blockage -region $box -soft }

# Cut the rows around the macros, and place taps and end caps
tapcell -distance $floorplan_tap_distance -tapcell_master $floorplan_tap -endcap_master $floorplan_tap \
    -halo_width_x $floorplan_row_halo -halo_width_y $floorplan_row_halo

# Block the tile's layers over every copy while the grid is built
# The tile's abstract obstructs M1 to M6 shape by shape, so the grid's M5 and M6 straps would run
# into its gaps and drop vias onto its M6 pins from below. Obstructions over the whole outline keep
# the grid off the tile, and go once it is built, so that no obstruction lies under the vias from the
# M7 straps to the tile's M6 pins.
set tile_blocks {}
foreach inst [macro_instances $macro_tile] {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend tile_blocks [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Build the power grid
source flow/npu_cluster/pdn.tcl
foreach blockage $tile_blocks { odb::dbObstruction_destroy $blockage }

# Keep the top's wires off the tiles, but for a ring along their edges
# The tiles' pins reach 84 nm into the outline, so whole-outline obstructions on M1 to M5 would cover
# them, and the router shorted every wire that reached a pin (1,500 shorts in the first detailed
# route). Those obstructions stop short of the edges by floorplan_tile_inset.
set inset [dbu $floorplan_tile_inset]
foreach inst [macro_instances $macro_tile] {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# Keep the tracks beside the tiles' pins free where the pins end
# A pin's end of line keeps 48 nm ahead and 24 nm to each side free, and so does the end of a top wire
# on the pin. On the pin's layer a band from just outside the edge to the inner obstruction leaves only
# the pin's own track open, with the wide-shape spacing of 72 nm on each side.
set band_outside [dbu $floorplan_tile_pin_band]
set band_clearance [dbu $floorplan_tile_pin_clearance]
set band_blocks 0
foreach inst [macro_instances $macro_tile] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    array unset windows
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer_name [[$geometry getTechLayer] getName]
                set pin [$iterm getBBox]
                set distances [list bottom [expr {[$pin yMin] - $y0}] top [expr {$y1 - [$pin yMax]}] \
                    left [expr {[$pin xMin] - $x0}] right [expr {$x1 - [$pin xMax]}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                if {$edge in {bottom top}} {
                    lappend windows($layer_name,$edge) [list [expr {[$pin xMin] - $band_clearance}] [expr {[$pin xMax] + $band_clearance}]]
                } else {
                    lappend windows($layer_name,$edge) [list [expr {[$pin yMin] - $band_clearance}] [expr {[$pin yMax] + $band_clearance}]]
                }
            }
        }
    }
    foreach key [array names windows] {
        lassign [split $key ,] layer_name edge
        set layer [[$db getTech] findLayer $layer_name]
        set start [expr {[tcl::mathfunc::min {*}[lmap window $windows($key) { lindex $window 0 }]] - $band_clearance}]
        set stop [expr {[tcl::mathfunc::max {*}[lmap window $windows($key) { lindex $window 1 }]] + $band_clearance}]
        foreach span [stage_spans_between $start $stop $windows($key)] {
            lassign $span low high
            switch $edge {
                bottom { set band [list $low [expr {$y0 - $band_outside}] $high [expr {$y0 + $inset}]] }
                top { set band [list $low [expr {$y1 - $inset}] $high [expr {$y1 + $band_outside}]] }
                left { set band [list [expr {$x0 - $band_outside}] $low [expr {$x0 + $inset}] $high] }
                right { set band [list [expr {$x1 - $inset}] $low [expr {$x1 + $band_outside}] $high] }
            }
            odb::dbObstruction_create $block $layer {*}$band
            incr band_blocks
        }
    }
}
puts "floorplan: $band_blocks obstructions beside the tiles' pins"

# Place the pins
# The load link's pins run along the south edge from the east face of the SRAM column to near the
# middle, the clock and the core reset sit just west of the middle, and the store link's pins run on
# to the east. The west pins fill the north end of the west edge, next to the APB block. Each group
# stands where release 1.2 put it.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] { lappend matched [get_full_name $port] }
        set names [concat $names [lsort -dictionary $matched]]
    }
    return $names
}
foreach {patterns edge span} [list \
        $pins_load bottom $pins_load_span \
        $pins_clock bottom $pins_clock_span \
        $pins_store bottom $pins_store_span \
        $pins_apb left $pins_apb_span \
        $pins_test left $pins_test_span] {
    set names [pin_names $patterns]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge {*}$span]
    set_io_pin_constraint -pin_names $names -group -order
    puts [format "floorplan: %d pins on %s from %.3f to %.3f um" [llength $names] $edge {*}$span]
}
place_pins -hor_layers $pins_west_layer -ver_layers $pins_south_layer -min_distance $pins_min_tracks -min_distance_in_tracks

# Swap the flops for scan flops
scan_swap_flops $scan_swap $scan_enable

# Join the supplies and check that no supply pin is left open
global_connect
check_supplies floorplan

# Save
stage_save $out_dir
stage_report $out_dir floorplan
