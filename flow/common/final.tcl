# Fill and final database

source flow/common/level.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir

# Remove the routing obstructions
# They only steered the router, and an abstract written from this database would show them as shapes.
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }

# Fill every gap in the rows, keeping the taps
# Plain fillers of every flavour in use only: the placer keeps each gap to the flavour of its
# neighbours, and these carry nothing but the rails, so they cannot come near the routed wires.
set final_fillers [concat {*}[lmap vt $flow_vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $final_fillers
global_connect
check_placement

# Save, with the hand-off netlist free of taps and fillers
write_db $out_dir/$flow_design.odb
write_def $out_dir/$flow_design.def
write_verilog -remove_cells [concat [list $floorplan_tap] $final_fillers] $out_dir/$flow_design.v

# Time on extracted wires
level_extract $out_dir final
