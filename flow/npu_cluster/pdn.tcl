# Cluster top power grid

# Join the supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the mesh up with the bump sites
# The sites lie on a grid of grid_bump_pitch centred on the die, and the first site's column holds a
# VDD bump. One M9 strap of a rail runs under the middle of each of its bumps, since the rails' bumps
# are 2.5 mesh pitches apart. M8 repeats the pattern across, and M7 repeats that of M9. The
# generator's offset places a strap's centre line.
set bump_first [expr {$die / 2 - $grid_bump_pitch * (floor(($die / 2 - $grid_bump_pitch / 2) / $grid_bump_pitch) + 0.5)}]
set mesh_offset [expr {fmod($bump_first - $floorplan_margin + 10 * $grid_mesh_pitch, $grid_mesh_pitch)}]
set mesh_spacing [expr {$grid_mesh_pitch / 2 - $grid_mesh_width}]
set m7_offset [expr {fmod($bump_first - $floorplan_margin + 10 * $grid_m7_pitch, $grid_m7_pitch)}]
set m7_spacing [expr {$grid_mesh_pitch / 2 - $grid_m7_width}]
puts [format "pdn: first bump site at %.3f um, first M8 and M9 straps centred at %.3f um" $bump_first [expr {$floorplan_margin + $mesh_offset}]]

# Rails, the top's own M5 and M6 straps, and the M7 to M9 mesh
# The M5 and M6 straps repeat those of the tile, at 5.4 um. The M9 straps are the cluster's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $m7_spacing -pitch $grid_m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $grid_mesh_width -spacing $mesh_spacing -pitch $grid_mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $grid_mesh_width -spacing $mesh_spacing -pitch $grid_mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep the cuts of V6 and V8 apart
# V6 cuts (32 nm) need 45 nm between them, which the generator's default arrays break at 34 nm, so
# they go at a 78 nm pitch. V8 cuts (40 nm) go at 114 nm, well clear of the 57 nm spacing of the
# technology LEF.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the tiles' M6 pins
define_pdn_grid -macro -name tiles -cells $macro_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 pins to the M5 straps over them
define_pdn_grid -macro -name srams -cells $macro_srams -voltage_domains CORE -halo $floorplan_row_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Join the south band's rails through M3 straps
# Every rail met every M5 strap with a stack of V2 to V4, whose M4 landings took two or three of the
# twelve M4 tracks across each strap column, and the band's horizontal routes ran out at exactly those
# columns. In the band an M3 strap under each M5 strap now joins the rails' V2 landings, and the
# stack goes on to M5 only at every grid_band_stack_step-th rail.
set band_top [dbu [expr {$array_y - $floorplan_row_halo}]]
# A column's rails are those with a V2 landing at its x. Vias at other heights (the SRAMs' M4 pins
# under the M5 straps) stay, and a column's rails split into runs wherever a row is missing (an SRAM
# and its halo), so that no M3 strap crosses a macro.
set run_gap [dbu 1.62]
set removed 0
set kept 0
set band_straps 0
foreach net_name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via_name [[$box getBlockVia] getName]
            if {![regexp {^VIA(23|34|45)_} $via_name - level]} continue
            lassign [$box getViaXY] x y
            if {$y >= $band_top} continue
            dict lappend columns $x [list $y $level $box $swire]
        }
    }
    dict for {x entries} $columns {
        set rails {}
        set swire ""
        foreach entry $entries {
            lassign $entry y level box swire
            if {$level eq "23"} { lappend rails $y }
        }
        set rails [lsort -integer -unique $rails]
        if {[llength $rails] == 0} continue
        set runs {}
        set run [list [lindex $rails 0]]
        foreach y [lrange $rails 1 end] {
            if {$y - [lindex $run end] > $run_gap} { lappend runs $run; set run {} }
            lappend run $y
        }
        lappend runs $run
        set keep {}
        foreach run $runs {
            set run_keep {}
            foreach y $run index [lsearch -all $run *] {
                if {$index % $grid_band_stack_step == $grid_band_stack_step / 2} { lappend run_keep $y }
            }
            if {[llength $run_keep] == 0} { set run_keep [list [lindex $run [expr {[llength $run] / 2}]]] }
            lappend keep {*}$run_keep
        }
        foreach entry $entries {
            lassign $entry y level box
            if {$level eq "23" || [lsearch -exact -integer $rails $y] < 0} continue
            if {[lsearch -exact -integer $keep $y] < 0} {
                odb::dbSBox_destroy $box
                incr removed
            } elseif {$level eq "45"} {
                incr kept
            }
        }
        set half [dbu [expr {$grid_band_strap_width / 2}]]
        foreach run $runs {
            odb::dbSBox_create $swire [[$db getTech] findLayer M3] [expr {$x - $half}] [expr {[lindex $run 0] - $half}] \
                [expr {$x + $half}] [expr {[lindex $run end] + $half}] STRIPE
            incr band_straps
        }
    }
}
puts "pdn: south band, $removed V3 and V4 landings removed, $kept stacks to M5 kept, $band_straps M3 straps under the M5 straps"

# Thin out the south band's M6 straps east of the west band
# Each M6 strap pair took five to eight of the nine M6 tracks in its gcell rows, and the band's
# drop is a tenth of the limit. East of the west band every other pair of the band goes, with its
# vias, and the M5 straps reach the M6 straps left at 10.8 um.
set cut_x [dbu $array_x]
set removed_straps 0
set removed_vias 0
set removed_pins 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        # A strap may lie in several pieces: every piece of every other strap line goes
        set lines {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box yMax] < $band_top && [$box xMax] > $cut_x} { dict lappend lines [$box yMin] $box }
        }
        set index 0
        foreach y_min [lsort -integer [dict keys $lines]] {
            if {[incr index] % 2} continue
            set boxes [dict get $lines $y_min]
            set y_max [[lindex $boxes 0] yMax]
            foreach via [$swire getWires] {
                if {![$via isVia] || [$via getBlockVia] eq "NULL"} continue
                if {![regexp {^via(5_6|6_7)_} [[$via getBlockVia] getName]]} continue
                lassign [$via getViaXY] x y
                if {$y > $y_min && $y < $y_max && $x > $cut_x} { odb::dbSBox_destroy $via; incr removed_vias }
            }
            foreach box $boxes {
                set x_min [$box xMin]
                odb::dbSBox_destroy $box
                if {$x_min < $cut_x} { odb::dbSBox_create $swire [[$db getTech] findLayer M6] $x_min $y_min $cut_x $y_max STRIPE }
            }
            # and the supply pin's shape that the strap left at the die's edge
            foreach bterm [[$block findNet $net_name] getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach pin_box [$bpin getBoxes] {
                        if {[[$pin_box getTechLayer] getName] eq "M6" && [$pin_box yMin] == $y_min && [$pin_box xMin] > $cut_x} {
                            odb::dbBox_destroy $pin_box
                            incr removed_pins
                        }
                    }
                }
            }
            incr removed_straps
        }
    }
}
puts "pdn: south band, $removed_straps M6 straps with $removed_vias of their vias and $removed_pins edge pins removed east of the west band"
