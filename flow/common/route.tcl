# Detailed route

source flow/common/level.tcl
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

# Mend the router's last violations on a level that keeps them for its ECO
# A short left here stops the extraction below, so the nets are mended or routed again first.
if {$violations && $route_keep_violations} {
    source $::env(PNR_HOOKS)
    set violations [level_mend_markers $out_dir $eco_reroute_rounds route]
}

# Check antennas
# The technology LEF gives no antenna rules, so this only confirms that no rule is broken.
set antenna_violations [check_antennas -report_file $out_dir/antenna.txt]
puts "route: $antenna_violations antenna violations"

# Save before extraction, which drops the router's patches from the database
global_connect
stage_save $out_dir

# Time on extracted wires
# The kit has one set of wire values, so both corners read the same file.
level_extract $out_dir route

# Stop on violations, unless the level keeps such a database for an ECO on it
if {$violations && !$route_keep_violations} { error "route: $violations violations left, see $out_dir/route_drc.rpt" }
if {$violations} { puts "route: $violations violations left, see $out_dir/route_drc.rpt" }
if {$antenna_violations} { error "route: $antenna_violations antenna violations, see $out_dir/antenna.txt" }
