# Worst paths of one level

set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set side $::env(WORST_SIDE)
set count $::env(WORST_COUNT)
set out_dir $::env(WORST_OUT)
file mkdir $out_dir

# Read the cells, the macros' views and the netlists
# The kit's 1212 warnings (timing groups on output ports) repeat for every library and say nothing.
suppress_msg 1212
foreach library $::env(WORST_LIBERTY) { read_liberty $library }
if {$::env(WORST_DB) ne ""} {
    read_db $::env(WORST_DB)
} else {
    foreach netlist $::env(WORST_NETLISTS) { read_verilog $netlist }
    link_design -no_black_boxes $::env(WORST_TOP)
}

# Find the tile copies that are timed on their own netlists
set blocks {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    if {[get_property $cell ref_name] eq $::env(WORST_BLOCK)} { lappend blocks [get_full_name $cell] }
}
set blocks [lsort -dictionary $blocks]
puts "worst: linked [llength [get_cells -hierarchical *]] cells, [llength $blocks] block copies from their netlists"

# Read the wires of the level and of each block copy
proc read_wires {blocks} {
    read_spef $::env(WORST_SPEF)
    foreach block $blocks { read_spef -path $block $::env(WORST_BLOCK_SPEF) }
}
read_wires $blocks

# Read the mode's constraints as sign-off does
# Sign-off sets its mode, corner and role as variables of both kinds, builds the clocks' trees, and reads
# the SDC from the project's root.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [string toupper $corner] SIGNOFF_ROLE $::env(WORST_ROLE)] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(WORST_ROOT)
foreach sdc $::env(WORST_SDC) { read_sdc $sdc }
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the wires again, because the SDC sets the port loads after the first read
read_wires $blocks
puts "worst: constraints read from $::env(WORST_SDC)"

# List the loaded drivers without wires
# Full adders leave a carry output open where only the sum is taken, and such a net has no wire.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set channel [open $out_dir/annotation.txt w]
puts $channel $text
set loaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts $channel "loaded: $name"
        incr loaded
    }
}
puts $channel "loaded unannotated drivers: $loaded"
close $channel

# Write the worst slack and the paths
# Each path group gives its worst paths, and the reader keeps the worst of them all.
set delay [dict get {setup max hold min} $side]
set channel [open $out_dir/slack.txt w]
with_output_to_variable text [list report_worst_slack -$delay -digits 4]
with_output_to_variable units report_units
puts $channel [string trim [lindex [split [string trim $units] \n] 0]]
puts $channel [string trim $text]
close $channel
report_checks -path_delay $delay -group_path_count $count -sort_by_slack -format full_clock_expanded \
    -fields {input_pin fanout} -digits 3 -no_line_splits > $out_dir/$side.rpt

# Write the worst paths across the block copies' pins
# A path into a block's view ends on its pin, and one into its netlist runs on to a register inside,
# so both are found through the pins.
if {[info exists ::env(WORST_BOUNDARY)] && $::env(WORST_BOUNDARY) ne ""} {
    set pins [get_pins -quiet $::env(WORST_BOUNDARY)/*]
    set inputs {}
    set outputs {}
    foreach pin $pins {
        if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output}} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    puts "worst: [llength $inputs] block inputs and [llength $outputs] block outputs"
    report_checks -path_delay $delay -through $inputs -group_path_count $count -sort_by_slack -format full_clock_expanded \
        -fields {input_pin fanout} -digits 3 -no_line_splits > $out_dir/${side}_into.rpt
    report_checks -path_delay $delay -through $outputs -group_path_count $count -sort_by_slack -format full_clock_expanded \
        -fields {input_pin fanout} -digits 3 -no_line_splits > $out_dir/${side}_out_of.rpt
}
puts "worst: reports written to $out_dir"
