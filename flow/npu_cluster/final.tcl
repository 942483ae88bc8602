# Cluster top fill and final database

source flow/npu_cluster/settings.tcl
source flow/npu_cluster/backend.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/npu_cluster/views.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir

# Fill every gap in the rows, keeping the taps
# The placer keeps each gap to the flavour of its neighbours, and the top has SLVT cells too.
set final_fillers [concat $final_fillers {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
filler_placement $final_fillers
global_connect
check_placement

# Save, with the hand-off netlist free of taps and fillers
write_db $out_dir/npu_cluster.odb
write_def $out_dir/npu_cluster.def
write_verilog -remove_cells [concat [list $floorplan_tap] $final_fillers] $out_dir/npu_cluster.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/npu_cluster.spef
read_spef $out_dir/npu_cluster.spef
stage_report $out_dir final
set ::SIGNOFF_MODE func
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
stage_report $out_dir/signoff final_func
set ::SIGNOFF_MODE shift
read_sdc constraints/npu_cluster_shift.sdc
set_propagated_clock [all_clocks]
stage_report $out_dir/shift final_shift
