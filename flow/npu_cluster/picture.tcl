# Cluster top picture

source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Read the views and the layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(STAGE_IN)

set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set picture_wires [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : {}}]

# Show cells, macros, blockages and pins, and the routed layers that PICTURE_WIRES names, without the grid
# The picture is drawn in a hidden window, because save_image writes nothing from a plain -gui session.
proc picture_view {file} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::picture_wires { gui::set_display_controls "Layers/$layer" visible true }
    if {![llength $::picture_wires]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::fit
    save_image -resolution $::picture_resolution $file
}
gui::show [list picture_view $::env(PICTURE)] false
