# Cluster top global route

source flow/npu_cluster/settings.tcl
source flow/npu_cluster/backend.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/npu_cluster/views.tcl
source flow/npu_cluster/channels.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {double([[$block getDieArea] xMax]) / $dbu}]
set tile_width [expr {double([[$db findMaster $macro_tile] getWidth]) / $dbu}]
set tile_height [expr {double([[$db findMaster $macro_tile] getHeight]) / $dbu}]
source flow/npu_cluster/geometry.tcl

# Count the entries of a congestion report
# The router writes the report only where some gcell edge is over capacity.
proc congested_edges {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

source $::env(PNR_HOOKS)
hook_no_noise_cures

# Route on M2 to M7, clocks on M4 to M7, with the platform's track reserve on every layer
# The router ends its rip-up rounds early once they stall, which left 21 gcell edges one track over the
# reduced capacity. A fixed count of rounds goes on past that.
set grt_congestion_iterations 100
set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $grt_layer_adjustment
global_route -congestion_report_file $out_dir/congestion_first.rpt -allow_congestion -verbose \
    -congestion_iterations $grt_congestion_iterations
set first_overflow [congested_edges $out_dir/congestion_first.rpt]
puts "grt: $first_overflow congestion entries after the first route"

# Repair on the global routes, setup in the functional mode and hold with the test inputs free
# As after the clock tree, the test inputs' own hold is left out, since they are constant in every mode.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $grt_setup_margin
unset_case_analysis $test_inputs
set_false_path -hold -from $test_inputs
repair_timing -hold -hold_margin $cts_hold_margin

# Repair setup in the shift mode too
# Through the synchronizers' test-mode bypass the raw reset pins drive the registers' reset logic,
# which only the shift constraints time (943 ps from the pin). The functional repair never sees those
# paths, and the first routed top missed them by 79 ps on a chain of small buffers.
read_sdc constraints/npu_cluster_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin
read_sdc $flow_sdc
unset_case_analysis $test_inputs
set_propagated_clock [all_clocks]
set_false_path -hold -from $test_inputs
estimate_parasitics -global_routing
legalize_outside_channels $channel_boxes $channel_track

# Route the changed nets again, and stop on any overflow that is left
# The router keeps going over the reduced capacity wherever real tracks are left, so the
# report's entries are counted as well.
file delete $out_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt -congestion_iterations $grt_congestion_iterations
check_placement
estimate_parasitics -global_routing
set overflow [congested_edges $out_dir/congestion.rpt]
puts "grt: $overflow congestion entries after repair"

# Save, and report with the test inputs free and as sign-off times the functional mode
global_connect
check_supplies grt
stage_save $out_dir
stage_report $out_dir grt
set ::SIGNOFF_MODE func
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report $out_dir/signoff grt_func
# Stop on any overflow, unless a run is asked to go on with a stated number (GRT_OVERFLOW_LIMIT)
set overflow_limit [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} { error "grt: $overflow gcell edges over the reduced capacity, see $out_dir/congestion.rpt" }
if {$overflow} { puts "grt: $overflow gcell edges over the reduced capacity, within the $overflow_limit that this run allows" }
