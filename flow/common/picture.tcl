# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(PICTURE_DEF)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.09}]

# Take the spare prefix of the level that PICTURE_SPARES names, if any
set picture_spares [expr {[info exists ::env(PICTURE_SPARES)] ? $::env(PICTURE_SPARES) : ""}]
if {$picture_spares ne ""} {
    source flow/$picture_spares/settings.tcl
    source flow/common/spares.tcl
}

# Draw cells, pins, fences and the upper grid, without rails and tracks, with the spare groups marked and numbered
# The picture is drawn in a hidden window, because save_image in a plain -gui session writes nothing.
proc picture_view {file} {
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M2 M3 V1 V2 V3} { gui::set_display_controls "Layers/$layer" visible false }
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    if {$::picture_spares ne ""} {
        select -type Inst -name ${::spare_prefix}* -highlight 1
        gui::clear_selections
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        dict for {group centre} [spares_centres [ord::get_db_block] $::spare_prefix] {
            lassign $centre x y
            add_label -position [list [expr {$x / $dbu}] [expr {$y / $dbu + 2.0}]] -anchor center -color yellow -size 14 $group
        }
    }
    gui::fit
    save_image -resolution $::picture_resolution $file
}
gui::show [list picture_view $::env(PICTURE_PNG)] false
