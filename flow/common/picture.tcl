# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(PICTURE_DEF)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.09}]

# Draw cells, pins, fences and the upper grid, without rails and tracks
# The picture is drawn in a hidden window, because save_image in a plain -gui session writes nothing.
proc picture_view {file} {
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M2 M3 V1 V2 V3} { gui::set_display_controls "Layers/$layer" visible false }
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::fit
    save_image -resolution $::picture_resolution $file
}
gui::show [list picture_view $::env(PICTURE_PNG)] false
