# Flat timing of the cluster top

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Load one corner of the kit and the SRAMs' typical views
# The tile's own Liberty view stays out, so that every copy links to the tile's routed netlist.
set flow_corners [list $corner]
set flow_vt_list {L R SL}
set flow_dont_use {}
source flow/common/platform.tcl
set srams {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach sram $srams { read_liberty -corner $corner $lib_dir/$sram.lib }

# Read the abstracts of the cells and SRAMs, then both netlists
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $srams { read_lef $lef_dir/$sram.lef }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# Link with the hierarchy kept
# A tile's SPEF runs on to the tile's ports, so each copy is read under its instance's path, which
# needs the tile to stay a module. The link gives every copy but the first a module of its own,
# named after the instance.
link_design -hier npu_cluster
set tiles {}
foreach cell [get_cells -filter "is_hierarchical == 1"] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in [list mac_tile mac_tile_$name]} { lappend tiles $name }
}
set tiles [lsort -dictionary $tiles]
puts "flat: linked [llength [get_cells -hierarchical *]] cells and [llength $tiles] tile copies ([join $tiles {, }])"

# Read the wires of the top and of every tile copy
proc read_wires {tiles} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $tiles { read_spef -path $tile $::env(FLAT_TILE_SPEF) }
}
read_wires $tiles

# Read the mode's constraints with the clock trees built, as sign-off reads them
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER [string toupper $corner]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the wires again, because the SDC sets the port loads after the first read
read_wires $tiles

# Write the slack figures
set channel [open $out_dir/slack.txt w]
foreach {name command} {
    "setup worst slack" {report_worst_slack -max -digits 3}
    "setup total negative slack" {report_tns -max -digits 3}
    "hold worst slack" {report_worst_slack -min -digits 3}
    "hold total negative slack" {report_tns -min -digits 3}
} {
    with_output_to_variable text $command
    puts $channel "$name: [string trim $text]"
}
close $channel

# Write the worst paths: the whole design's, those that end in a tile and those at the ports
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out_dir/hold.txt
set tile_ends {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $tiles} { lappend tile_ends $pin }
}
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 -to $tile_ends > $out_dir/tile_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 -to $tile_ends > $out_dir/tile_hold.txt
report_checks -path_delay max -digits 1 -from [all_inputs] > $out_dir/port_setup.txt
report_checks -path_delay max -digits 1 -to [all_outputs] >> $out_dir/port_setup.txt
report_checks -path_delay min -digits 1 -from [all_inputs] > $out_dir/port_hold.txt
report_checks -path_delay min -digits 1 -to [all_outputs] >> $out_dir/port_hold.txt

# List the drivers without parasitics and the pins on their nets
# Full adders leave their carry output open where synthesis takes only the sum, and such a net has no
# wire to extract. A driver is harmless only if it has no net or its net has no other pin.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set channel [open $out_dir/annotation.txt]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $out_dir/unannotated_loads.txt w]
set loaded 0
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net eq "" ? 0 : [llength [get_pins -of_objects $net]] - 1}]
    if {$others > 0} { incr loaded }
    puts $channel "$name $others"
}
puts $channel "loaded unannotated drivers: $loaded"
close $channel

# Count the registers that no clock reaches
check_setup -no_clock -verbose > $out_dir/unclocked.txt

# Compare the port reference with the top's own registers
# In the flat design the tiles' registers join the sinks that the SDC helper averages over, while
# sign-off, with the tiles as macros, averages over the top's registers alone.
set channel [open $out_dir/reference.txt w]
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
        puts $channel "$clock: no reference pin"
        continue
    }
    set sums {top 0.0 all 0.0}
    set counts {top 0 all 0}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        set groups [expr {[lindex [split [get_full_name $pin] /] 0] in $tiles ? {all} : {top all}}]
        foreach group $groups {
            dict set sums $group [expr {[dict get $sums $group] + $arrival}]
            dict incr counts $group
        }
    }
    set reference_arrival [expr {([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2}]
    puts $channel [format "%s: reference %s at %.1f ps, mean of the top's %d registers %.1f ps, mean of all %d registers %.1f ps" \
        $clock [get_full_name $reference] $reference_arrival \
        [dict get $counts top] [expr {[dict get $sums top] / max(1, [dict get $counts top])}] \
        [dict get $counts all] [expr {[dict get $sums all] / max(1, [dict get $counts all])}]]
}
close $channel
puts "flat: reports written to $out_dir"
