# Cluster top detailed route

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

# Route on the global routes' guides
set_routing_layers -signal $routing_signal -clock $routing_clock
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# Check antennas
# The technology LEF gives no antenna rules, so this only confirms that no rule is broken.
set antenna_violations [check_antennas -report_file $out_dir/antenna.txt]
puts "route: $antenna_violations antenna violations"

# Save before extraction, which drops the router's patches from the database
global_connect
stage_save $out_dir

# Time on extracted wires
# The kit has one set of wire values, so both corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/npu_cluster.spef
read_spef $out_dir/npu_cluster.spef
stage_report $out_dir route
set ::SIGNOFF_MODE func
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
stage_report $out_dir/signoff route_func
set ::SIGNOFF_MODE shift
read_sdc constraints/npu_cluster_shift.sdc
set_propagated_clock [all_clocks]
stage_report $out_dir/shift route_shift
# Keep the database of a route that leaves violations, for an ECO on it and for sign-off's routing
# check, which counts them again
if {$violations} { puts "route: $violations violations left, see $out_dir/route_drc.rpt" }
