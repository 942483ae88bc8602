# Tile floorplan

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
set out_dir $::env(STAGE_OUT)

# Read the views and the netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $::env(STAGE_IN)
link_design $flow_design
stage_read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# Sum the cell area, with each flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set at [string first _ASAP7 $name]
    if {$at > 0 && [dict exists $scan_swap [string range $name 0 $at-1]]} {
        set master [$db findMaster [dict get $scan_swap [string range $name 0 $at-1]][string range $name $at end]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size a near-square core on whole rows and sites
set site NULL
foreach lib [$db getLibs] { if {[$lib findSite $floorplan_site] ne "NULL"} { set site [$lib findSite $floorplan_site] } }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area / $floorplan_utilization}]
set sites [expr {int(ceil(sqrt($core_area / $floorplan_aspect) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
if {$rows % 2} { incr rows }
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
puts [format "floorplan: cells %.1f um2 at scan size, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height]
initialize_floorplan -site $floorplan_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_margin $floorplan_margin [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_signal -clock $routing_clock

# Place taps and end caps
tapcell -distance $floorplan_tap_distance -tapcell_master $floorplan_tap -endcap_master $floorplan_tap

# Build the power grid
source flow/mac_tile/pdn.tcl

# Swap the flops for scan flops
scan_swap_flops $scan_swap $scan_enable

# Keep the pins on the south and east edges, packed toward the south-east corner
proc pin_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}
set south [pin_names $pins_south]
set east [pin_names $pins_east]
set south_span [expr {1.25 * [llength $south] * $pins_pitch}]
set east_span [expr {1.25 * [llength $east] * $pins_pitch}]
set_io_pin_constraint -pin_names $south \
    -region [format "bottom:%.3f-%.3f" [expr {$die_width - $pins_corner_offset - $south_span}] [expr {$die_width - $pins_corner_offset}]]
set_io_pin_constraint -pin_names $east \
    -region [format "right:%.3f-%.3f" $pins_corner_offset [expr {$pins_corner_offset + $east_span}]]
set_pin_length -hor_length $pins_length -ver_length $pins_length
place_pins -hor_layers $pins_east_layer -ver_layers $pins_south_layer \
    -min_distance [expr {round($pins_pitch / 0.048)}] -min_distance_in_tracks

# Keep the tile's own wires out of a ring along the edges
# Each pin's track stays open across the ring on the pin's layer, and the layers above and below stay
# open over the pin itself for the vias onto it. The openings leave the wide-shape spacing of 72 nm
# beside the pin, so that only the pin's own wire can use them. The final stage removes the ring
# again, before the abstract is written, so that the top may route in it.
set tech [$db getTech]
set ring [expr {round($edge_ring_depth * $dbu)}]
set clearance [expr {round($edge_ring_clearance * $dbu)}]
set access_depth [expr {round(($pins_length + $edge_ring_clearance) * $dbu)}]
set die_box [$block getDieArea]
set die_box [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
proc ring_box {edge low high near far} {
    lassign $::die_box x0 y0 x1 y1
    switch $edge {
        bottom { return [list $low [expr {$y0 + $near}] $high [expr {$y0 + $far}]] }
        top { return [list $low [expr {$y1 - $far}] $high [expr {$y1 - $near}]] }
        left { return [list [expr {$x0 + $near}] $low [expr {$x0 + $far}] $high] }
        right { return [list [expr {$x1 - $far}] $low [expr {$x1 - $near}] $high] }
    }
}
set ring_blocks 0
foreach layer_name $edge_ring_layers {
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    foreach edge {bottom top left right} {
        set along_x [expr {$edge in {bottom top}}]
        set stop [lindex $die_box [expr {$along_x ? 2 : 3}]]
        set windows {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    set pin_level [[$pin_box getTechLayer] getRoutingLevel]
                    if {abs($pin_level - $level) > 1} continue
                    lassign [ring_box $edge 0 $stop 0 $ring] bx0 by0 bx1 by1
                    if {[$pin_box xMax] < $bx0 || [$pin_box xMin] > $bx1 || [$pin_box yMax] < $by0 || [$pin_box yMin] > $by1} continue
                    set depth [expr {$pin_level == $level ? $ring : $access_depth}]
                    if {$along_x} {
                        lappend windows [list [expr {[$pin_box xMin] - $clearance}] [expr {[$pin_box xMax] + $clearance}] $depth]
                    } else {
                        lappend windows [list [expr {[$pin_box yMin] - $clearance}] [expr {[$pin_box yMax] + $clearance}] $depth]
                    }
                }
            }
        }
        foreach span [stage_spans_between 0 $stop $windows] {
            odb::dbObstruction_create $block $layer {*}[ring_box $edge {*}$span 0 $ring]
            incr ring_blocks
        }
        foreach window $windows {
            lassign $window low high depth
            if {$depth == $ring} continue
            odb::dbObstruction_create $block $layer {*}[ring_box $edge $low $high $depth $ring]
            incr ring_blocks
        }
    }
}
puts [format "floorplan: edge ring of %.2f um in %d obstructions" $edge_ring_depth $ring_blocks]

# Save
global_connect
stage_save $out_dir
stage_report $out_dir floorplan
