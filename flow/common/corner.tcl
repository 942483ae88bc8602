# Timing of one mode at one corner

# Load the corner alone
# The port budgets count from the register nearest the mean clock arrival. Sign-off picks it at each
# corner in a session of its own, and with both corners loaded one register serves both, which moved
# the tile's worst setup at FF by 13 ps.
set flow_level $::env(LEVEL)
source flow/$flow_level/settings.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set flow_corners [list $corner]
source flow/common/platform.tcl
source flow/common/stage.tcl
foreach file $flow_stage_views { source $file }
set out_dir $::env(STAGE_OUT)

# Read the database and its SPEF, then the mode's constraints as sign-off reads them
read_db $::env(STAGE_IN)
read_spef [file rootname $::env(STAGE_IN)].spef
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER [string toupper $corner]
set ::SIGNOFF_ROLE [dict get {ss slow ff fast tt typical} $corner]
set ::clock_tree_built 1
stage_read_sdc [dict get [concat {*}[lmap {name sdc folder} $flow_report_modes { list $name $sdc }]] $mode]
set_propagated_clock [all_clocks]

# Report the worst slacks
set line [format "%s_%s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" [file tail $out_dir] $mode $corner \
    [worst_slack -max] [worst_slack -min]]
puts $line
file mkdir $out_dir/corners
set channel [open $out_dir/corners/${mode}_$corner.txt w]
puts $channel $line
close $channel
