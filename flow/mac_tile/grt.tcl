# Tile global route

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir

# Route on M2 to M5, clocks on M4 and M5, and leave M6 to the supply pins and the top
set_routing_layers -signal $routing_signal -clock $routing_clock
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
check_placement
estimate_parasitics -global_routing

# Save
global_connect
stage_save $out_dir
stage_report $out_dir grt
stage_check $out_dir
