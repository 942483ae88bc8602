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
    foreach {mode sdc folder} $::flow_report_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        stage_report $dir/$folder ${stage}_$mode
    }
    if {$::flow_stage_check} { stage_check $dir }
}

# Extract the wires, time on them, and report
proc level_extract {dir stage} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $dir/$::flow_design.spef
    read_spef $dir/$::flow_design.spef
    level_report $dir $stage
}
