# Timing and marker repair on the routed database

source flow/common/level.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
file mkdir $out_dir

# Repair each sign-off mode that the level reports, on its own constraints
# The functional mode holds scan_en and test_mode at 0, and the shift mode at 1, so the shift round
# mends the scan links' hold and the reset paths through the test-mode bypass. The first mode runs
# again last, to take back what the others cost it.
read_db $::env(STAGE_IN)
source $platform_dir/setRC.tcl
source $::env(PNR_HOOKS)
foreach hook $flow_stage_hooks { $hook }
set rounds [concat {*}[lmap {mode sdc folder} $flow_report_modes { list $mode $sdc }]]
foreach {mode sdc} [concat $rounds [lrange $rounds 0 1]] {
    set ::SIGNOFF_MODE $mode
    stage_read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "eco: repair in the $mode mode"
    hook_repair_routed $eco_setup_margin $eco_hold_margin $platform_dir/rcx_patterns.rules
}

# Run the level's own steps on what the repair left
foreach step $eco_level_steps { $step }

# Mend what the repair left
set markers [level_mend_markers $out_dir $eco_reroute_rounds eco]

# Save, extract and report
global_connect
stage_save $out_dir
level_extract $out_dir eco
if {$markers} { puts "eco: $markers markers left after the repair" }
