# Level set-up for the shared stages

# Read the level's settings, the kit and the macros' views
set flow_level $::env(LEVEL)
source flow/$flow_level/settings.tcl
foreach file $flow_stage_settings { source $file }
source flow/common/platform.tcl
source flow/common/stage.tcl
foreach file $flow_stage_views { source $file }

# Report a stage as the flow sees it, then in each sign-off mode that the level asks for
proc level_report {dir stage} {
    stage_report $dir $stage
    if {$::flow_stage_check} { stage_check $dir }
    foreach {mode sdc folder} $::flow_report_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        stage_report $dir/$folder ${stage}_$mode
    }
}

# Extract the wires of the saved DEF, time on them, and report
# The extraction runs in the session of FLOW_EXTRACT on the DEF, with the cut resistances and rule set
# that sign-off extracts with. The router's own extraction gave 9.6% (tile) and 6.0% (top) more wire
# capacitance than sign-off's on the same layouts, so the flow timed some 10 ps short of it.
proc level_extract {dir stage} {
    set lefs [list $::lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $::flow_vt_list { lappend lefs $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    if {[info exists ::macro_srams]} { foreach sram $::macro_srams { lappend lefs $::lef_dir/$sram.lef } }
    if {[info exists ::macro_tile_lef]} { lappend lefs $::macro_tile_lef }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $dir/$::flow_design.def
    set ::env(EXTRACT_SPEF) $dir/$::flow_design.spef
    set ::env(EXTRACT_RULES) $::platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_WIRE_VALUES) $::platform_dir/setRC.tcl
    file delete $dir/$::flow_design.spef
    if {[catch {exec {*}$::env(FLOW_EXTRACT) flow/common/extract.tcl > $dir/extract.log 2>@1} message]} {
        error "$stage: the extraction failed, see $dir/extract.log"
    }
    if {![file exists $dir/$::flow_design.spef]} { error "$stage: the extraction wrote no SPEF, see $dir/extract.log" }
    read_spef $dir/$::flow_design.spef
    level_report $dir $stage
}

# Mend the markers that the router left, and return how many are left
# Nets that the router cannot mend in place are routed again from scratch, up to rounds times. From
# the second round on, the nets with a pin within a micron of a marker go too, since the router
# rebuilds a lone net's access to a macro pin as it was.
proc level_mend_markers {dir rounds tag} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron]}]
    set markers [hook_finish_route]
    puts "$tag: $markers markers left"
    for {set round 1} {$markers && $round <= $rounds} {incr round} {
        drt::check_drc -output_file $dir/markers_$round.rpt
        set channel [open $dir/markers_$round.rpt]
        set report [read $channel]
        close $channel
        set nets {}
        set boxes {}
        foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
            set signal 0
            foreach name [regexp -all -inline {net:[^ \n]+} $entry] {
                set net [$block findNet [string range $name 4 end]]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1; set signal 1 }
            }
            if {$signal && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry - x0 y0 x1 y1]} {
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $reach)} }]
            }
        }
        if {$round > 1} {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                foreach inst [$block getInsts] {
                    set bounds [$inst getBBox]
                    if {[$bounds xMin] > $x1 + $reach || [$bounds xMax] < $x0 - $reach} continue
                    if {[$bounds yMin] > $y1 + $reach || [$bounds yMax] < $y0 - $reach} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                        set pin [$iterm getBBox]
                        if {[$pin xMin] > $x1 + $reach || [$pin xMax] < $x0 - $reach} continue
                        if {[$pin yMin] > $y1 + $reach || [$pin yMax] < $y0 - $reach} continue
                        dict set nets $net 1
                    }
                }
            }
        }
        set nets [dict keys $nets]
        if {![llength $nets]} { break }
        global_route -start_incremental
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
        detailed_route -output_drc $dir/route_drc_$round.rpt -verbose 1
        set markers [hook_finish_route]
        puts "$tag: round $round routed [llength $nets] nets again, $markers markers left"
    }
    return $markers
}
