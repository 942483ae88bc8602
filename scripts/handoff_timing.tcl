# Hand-off timing of one level, mode and corner

set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set reading $::env(TIMING_READING)
set sdc $::env(TIMING_SDC)
suppress_message STA 1212

# Read the design at the corner
source [file join [file dirname [info script]] handoff_session.tcl]
handoff_read_design $level $corner $::env(TIMING_LIB_DIR) $::env(TIMING_SEQ_DIR) $::env(TIMING_MACRO_LIBS) \
    $::env(TIMING_LEFS) $::env(TIMING_NETLIST) $::env(TIMING_SPEF)

# Read the constraints, either as sign-off reads the project's or as an integrator reads the hand-off's
if {$reading eq "signoff"} {
    handoff_signoff_variables $mode $corner
    source $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again, because the SDC sets the port loads after the first read
read_spef $::env(TIMING_SPEF)

# Print the worst slacks, of the whole level and of the paths through its ports
proc worst {side args} {
    set slacks [lmap path [find_timing_paths -path_delay $side {*}$args] { get_property $path slack }]
    if {![llength $slacks]} { return none }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}
foreach {name side} {setup max hold min} {
    puts "timing: $name [worst $side]"
    puts "timing: port_$name [worst $side -from [all_inputs]] [worst $side -to [all_outputs]]"
}
# Count the register inputs without a setup check
set untimed 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} { incr untimed }
}
puts "timing: untimed $untimed"

# Write the worst paths beside the log
report_checks -path_delay max -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS)_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS)_hold.txt
puts "timing: done"
