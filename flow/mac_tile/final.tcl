# Tile fill and final database

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir

# Open the edge ring again
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }

# Fill every gap in the rows, keeping the taps
# Plain fillers of both flavours only: the placer keeps each gap to the flavour of its neighbours, and
# these carry nothing but the rails, so they cannot come near the routed wires.
filler_placement $final_fillers
global_connect
check_placement

# Save, with the hand-off netlist free of taps and fillers
write_db $out_dir/mac_tile.odb
write_def $out_dir/mac_tile.def
write_verilog -remove_cells [concat [list $floorplan_tap] $final_fillers] $out_dir/mac_tile.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/mac_tile.spef
read_spef $out_dir/mac_tile.spef
stage_report $out_dir final
