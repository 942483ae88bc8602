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

# Route the gated clock trees at the default spacing
# The tree builder gives the root of every tree a double-spacing rule, the trees behind the 140
# or so clock gates too, though those are a few microns long with two to ten loads. In the south
# band the channel-constant registers' gated trees took two tracks each across the edges that were
# over capacity. The rule stays on the two clocks' own trees.
set gated_rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [regexp {(^|_)(core|apb)_clk$} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr gated_rules
}
puts "grt: spacing rule taken off $gated_rules nets of the gated clock trees"

# Keep M5 off the SRAMs' pin columns
# The router reached a partial-sum bank's pin from M5, through a via whose M4 pad crossed into the
# macro's VDD pin 48 nm inside its edge, and routing the net again built the same short. An M5
# obstruction over each SRAM's column of signal pins leaves the pins to M4, on which they are drawn.
set m5 [[$db getTech] findLayer M5]
set pin_columns 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_srams [[$inst getMaster] getName]] < 0} continue
    set x0 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {$x0 eq ""} { lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1 }
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
    }
    set x0 [expr {$x0 - round(0.036 * $dbu)}]
    set x1 [expr {$x1 + round(0.060 * $dbu)}]
    set y0 [expr {$y0 - round(0.1 * $dbu)}]
    set y1 [expr {$y1 + round(0.1 * $dbu)}]
    # Leave a column that a supply strap already covers on M5
    set strapped 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5} continue
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set strapped 1 }
            }
        }
    }
    if {$strapped} {
        puts "grt: [$inst getName] has a supply strap over its pin column"
        continue
    }
    odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
    incr pin_columns
}
puts "grt: M5 kept off the pin columns of $pin_columns SRAMs"

# Route on M2 to M7, clocks on M4 to M7, with the platform's track reserve on every layer
# The router ends its rip-up rounds early once they stall, which left 21 gcell edges one track over the
# reduced capacity. A fixed count of rounds goes on past that.
set grt_congestion_iterations 100
set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $grt_layer_adjustment
file delete $out_dir/congestion_first.rpt
global_route -congestion_report_file $out_dir/congestion_first.rpt -allow_congestion -verbose \
    -congestion_iterations $grt_congestion_iterations
set first_overflow [congested_edges $out_dir/congestion_first.rpt]
puts "grt: $first_overflow congestion entries after the first route"

# Repair on the global routes, setup in the functional mode and hold with the test inputs free
# As after the clock tree, the test inputs' own hold is left out, since they are constant in every mode.
# Setup repair changes only cells of the failing paths. The router's full repair opens by sizing every
# cell of the top together, threshold swaps included, and where it takes its later passes back that
# sizing stands: on some placements it left 13% of the top's cells SLVT against 8.7% after the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
hook_repair_failing_setup $grt_setup_margin
unset_case_analysis $test_inputs
set_false_path -hold -from $test_inputs
repair_timing -hold -hold_margin $cts_hold_margin

# Repair setup in the shift mode too
# Through the synchronizers' test-mode bypass the raw reset pins drive the registers' reset logic,
# which only the shift constraints time (943 ps from the pin). The functional repair never sees those
# paths, and the first routed top missed them by 79 ps on a chain of small buffers. In this mode the
# functional paths have the shift clock's 10 ns, so a full repair sized them down for area.
read_sdc constraints/npu_cluster_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
hook_repair_failing_setup $grt_setup_margin
read_sdc $flow_sdc
unset_case_analysis $test_inputs
set_propagated_clock [all_clocks]
set_false_path -hold -from $test_inputs
estimate_parasitics -global_routing
legalize_outside_channels [channel_boxes]

# Route the changed nets again
file delete $out_dir/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt -congestion_iterations $grt_congestion_iterations
estimate_parasitics -global_routing

# Repair functional setup again on the new routes
# The hold repair, the legalization and the new routes of the repaired nets took up to 67 ps of
# functional setup on other placements.
global_route -start_incremental
set_case_analysis 0 $test_inputs
hook_repair_failing_setup $grt_setup_margin
unset_case_analysis $test_inputs
legalize_outside_channels [channel_boxes]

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
