# Tile abstract and timing views

# Load one corner alone
# With several corners in one session every view takes the slow clock-to-output, which hides hold
# misses at the top, so each corner's view is written in a session of its own.
source flow/mac_tile/settings.tcl
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
source flow/common/platform.tcl
source flow/common/stage.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# Read the constraints without the ports' driving cells
# The model would count the clock port's driver into every arc and read hold about 25 ps too well.
set ::tile_views 1
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
# Time on the final stage's extracted wires
# Extraction alone leaves the timer without the wires, which made the views' clock-to-output 44 to
# 108 ps too short at SS.
read_spef [file join [file dirname $::env(STAGE_IN)] mac_tile.spef]

# Write the timing view, and the abstract with the slow corner's session
write_timing_model -corner $view_corner -library_name mac_tile_$view_corner $out_dir/mac_tile_$view_corner.lib
puts "views: wrote $out_dir/mac_tile_$view_corner.lib"
if {$view_corner eq "ss"} {
    source $::env(PNR_HOOKS)
    hook_write_abstract $out_dir/mac_tile.lef $views_edge_detail
    puts "views: wrote $out_dir/mac_tile.lef"
}
