# Tile clock tree

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
set out_dir $::env(STAGE_OUT)
stage_open $::env(STAGE_IN) $flow_sdc

# Value the clock wires as M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um against 19 on M5, which would overbuild the tree.
set_wire_rc -clock -layer M5

# Build the tree within its skew and slew bounds
# The skew bound keeps the builder from trading skew for slack, which the top cannot see in the views.
source $::env(PNR_HOOKS)
hook_clock_tree $cts_buffers $cts_root_buffer $cts_max_skew $cts_max_slew

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
stage_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS and hold at both corners
# The hold margin covers flat timing at the top, which reads hold inside the tile 4 to 6 ps worse.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# Report the tree and the scan enable's buffers
estimate_parasitics -placement
file mkdir $out_dir
report_clock_skew > $out_dir/clock_skew.txt
report_clock_skew -hold >> $out_dir/clock_skew.txt
lassign [stage_fanout_tree $scan_enable $out_dir/scan_enable_tree.txt] depth widest
if {$widest > $cts_enable_fanout} { error "cts: a net of $scan_enable drives $widest loads, over $cts_enable_fanout" }

# Save
global_connect
stage_save $out_dir
stage_report $out_dir cts
stage_check $out_dir
