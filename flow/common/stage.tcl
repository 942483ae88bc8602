# Stage procedures

# Read constraints, stopping at any query that matches nothing
# The timer only warns of such a query and drops the constraint, so each query is wrapped for the read.
proc stage_read_sdc {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::stage_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::stage_unchecked_QUERY {*}$args]
            if {![llength $found]} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::stage_unchecked_$query ::$query
    }
    if {$failed} { error "stage_read_sdc: $message" }
}

# Load the previous stage's database with its constraints and wire values
proc stage_open {odb sdc} {
    read_db $odb
    stage_read_sdc $sdc
    source $::platform_dir/setRC.tcl
}

# Save the database, a DEF for the open tools and sign-off, and the netlist for equivalence
proc stage_save {dir} {
    file mkdir $dir
    write_db $dir/$::flow_design.odb
    write_def $dir/$::flow_design.def
    write_verilog -remove_cells [list $::floorplan_tap] $dir/$::flow_design.v
}

# Write the timing and area figures of a stage
proc stage_report {dir stage} {
    file mkdir $dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    }
    # Name the line by its mode, or as the flow's own view with the test inputs free
    if {![info exists ::SIGNOFF_MODE]} {
        set stage "$stage (no sign-off mode: test inputs free, shift paths at the functional period)"
    } elseif {![string match *_$::SIGNOFF_MODE $stage]} {
        set stage ${stage}_$::SIGNOFF_MODE
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%s: cells %d, cell area %.1f um2, utilization %.1f%%, worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
        $stage $cells $cell_area [expr {100.0 * $cell_area / $core_area}] $setup $tns $hold]
    puts $line
    set channel [open $dir/summary.txt w]
    puts $channel $line
    close $channel
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $dir/setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
}

# Stop on an unconstrained endpoint, an unclocked register or a cell off the supply
proc stage_check {dir} {
    sta::worst_slack_cmd max
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -verbose > $dir/check_setup.txt
    set channel [open $dir/check_setup.txt]
    set findings [string trim [read $channel]]
    close $channel
    if {$findings ne ""} { error "stage_check: the constraints leave gaps, see $dir/check_setup.txt" }
    set open_supplies 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
        }
    }
    if {$open_supplies} { error "stage_check: $open_supplies supply pins are on no net" }
}

# Write the buffer tree behind an input port, level by level, and return its depth and largest fanout
proc stage_fanout_tree {port file} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set depth 0
    set widest 0
    set buffers 0
    set channel [open $file w]
    while {[llength $nets]} {
        set next {}
        set loads 0
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet]; incr buffers }
            }
            set widest [expr {max($widest, $fanout)}]
            incr loads $fanout
        }
        puts $channel "level $depth: [llength $nets] nets, $loads loads"
        set nets $next
        incr depth
    }
    puts $channel "$port: $buffers buffers, depth $depth, largest fanout $widest"
    close $channel
    puts "$port: $buffers buffers, depth $depth, largest fanout $widest"
    return [list $depth $widest]
}

# Return the spans of start to stop that lie between windows, each window a list {low high}
proc stage_spans_between {start stop windows} {
    set spans {}
    foreach window [concat [lsort -integer -index 0 $windows] [list [list $stop $stop]]] {
        lassign $window low high
        if {$low > $start} { lappend spans [list $start $low] }
        set start [expr {max($start, $high)}]
    }
    return $spans
}
