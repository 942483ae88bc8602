# Cluster top abstract and timing views

# Load one corner alone
# With several corners in one session every view takes the slow clock-to-output, which hides hold
# misses in the SoC, so each corner's view is written in a session of its own.
source flow/npu_cluster/settings.tcl
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
if {$view_corner eq "tt"} {
    dict set macro_tile_libs tt $::env(TILE_LIB_TT)
}
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/npu_cluster/views.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# Hold scan_en and test_mode at 0, as sign-off's functional mode does
# Left free as in the flow, the scan enable's tree, which only shift at 100 MHz times, would give
# scan_en a setup time of about 1.7 ns in the functional view.
set ::SIGNOFF_MODE func

# Read the constraints without the ports' driving cells
# The model would count each input's driver into its arcs, the clock pins' too, and read hold too well.
set ::cluster_views 1
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]

# Time on the final stage's extracted wires
read_spef [file rootname $::env(STAGE_IN)].spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $view_corner $setup $hold]

# Write the timing view, and the abstract with the slow corner's session
write_timing_model -corner $view_corner -library_name npu_cluster_$view_corner $out_dir/npu_cluster_$view_corner.lib
puts "views: wrote $out_dir/npu_cluster_$view_corner.lib"
if {$view_corner eq "ss"} {
    write_abstract_lef $out_dir/npu_cluster.lef
    puts "views: wrote $out_dir/npu_cluster.lef"
}
