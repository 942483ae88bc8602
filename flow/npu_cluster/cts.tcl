# Cluster top clock tree

source flow/npu_cluster/settings.tcl
source flow/npu_cluster/backend.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/npu_cluster/views.tcl
source flow/npu_cluster/channels.tcl
set out_dir $::env(STAGE_OUT)
stage_open $::env(STAGE_IN) $flow_sdc
file mkdir $out_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Value the clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock nets
# The builder would put the SRAMs on one macro tree with the tiles and clock them far from their
# registers. They are hung on the register tree once it is built.
set sram_pins {}
foreach {master_name pin} $cts_srams {
    foreach inst [macro_instances $master_name] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts: [$inst getName]/$pin is on no net" }
        lappend sram_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock nets"

# Build the trees within their skew and slew bounds
source $::env(PNR_HOOKS)
hook_no_noise_cures
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
hook_clock_tree $cts_buffers $cts_root_buffer $cts_max_skew $cts_max_slew

# Hang each SRAM on the register tree, beside the leaf of its nearest register
# A register qualifies if buffers alone lead from its clock net up to the net that the SRAM was on,
# so that no clock gate lies between them. An SRAM's clock pin loads 25 fF, which would slow the
# leaf's edge to some 200 ps at its registers, so each SRAM gets a buffer of its own on the net that
# drives that leaf, and comes out at the leaf's level of the tree.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set register_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH|DFFL|DFFASR)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend register_pins [list $iterm {*}[iterm_center $iterm]]
}
set root_of {}
set sram_buffer_master [$db findMaster $cts_sram_buffer]
set sram_nets {}
foreach entry $sram_pins {
    lassign $entry iterm old_net
    set sram [[$iterm getInst] getName]
    if {[dict exists $sram_nets $sram]} {
        $iterm connect [dict get $sram_nets $sram]
        continue
    }
    lassign [iterm_center $iterm] x y
    set best NULL
    set best_distance 1e18
    foreach register $register_pins {
        lassign $register register_pin rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance >= $best_distance} continue
        set leaf [$register_pin getNet]
        if {![dict exists $root_of $leaf]} { dict set root_of $leaf [clock_root $leaf] }
        if {[dict get $root_of $leaf] ne $old_net} continue
        set best $leaf
        set best_distance $distance
    }
    if {$best eq "NULL"} { error "cts: no register shares the clock of $sram" }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set name [string map {. _ [ _ ] _} $sram]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_nets $sram $net
    puts [format "cts: %s on its own buffer from %s, beside the leaf of a register %.1f um away" $sram \
        [$parent getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
stage_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree in flat terms
# The internal latency is the clock-tree delay of the tile's Liberty view, so the tiles' registers
# count at their clock pin plus that delay, beside the top's own registers.
proc report_tree {file} {
    set channel [open $file w]
    close $channel
    foreach corner $::flow_corners {
        report_clock_latency -include_internal_latency -corner $corner >> $file
        report_clock_skew -include_internal_latency -corner $corner >> $file
        report_clock_skew -hold -include_internal_latency -corner $corner >> $file
        foreach inst [macro_instances $::macro_tile] {
            report_arrival -scene $corner [get_pins [$inst getName]/core_clk] >> $file
        }
    }
}

# Repair setup in the functional mode, then hold with the test inputs free
# scan_en and test_mode are held at 0 for setup, as in placement. Hold repair sees them free, so that
# the shift paths meet hold at both corners. Their own hold to the scan enables and bypasses is left
# out, because both stay constant in every mode that sign-off times (0 in func, 1 in shift), and the
# repair spent some thousand buffers on it. The exception is the flow's alone and ends with the stage.
set_max_fanout $cts_enable_fanout [current_design]
repair_design
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $cts_setup_margin
unset_case_analysis $test_inputs
set_false_path -hold -from $test_inputs
repair_timing -hold -hold_margin $cts_hold_margin
legalize_outside_channels [channel_boxes]
check_placement

# Report the tree and the scan enable's buffers
estimate_parasitics -placement
if {[catch {report_tree $out_dir/clock_tree.txt} message]} { puts "cts: the tree report stopped: $message" }
lassign [stage_fanout_tree $scan_enable $out_dir/scan_enable_tree.txt] depth widest
if {$widest > $cts_enable_fanout} { error "cts: a net of $scan_enable drives $widest loads, over $cts_enable_fanout" }

# Save, and report with the test inputs free and as sign-off times the functional mode
global_connect
check_supplies cts
stage_save $out_dir
stage_report $out_dir cts
set ::SIGNOFF_MODE func
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
stage_report $out_dir/signoff cts_func
