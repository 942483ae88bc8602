# Hand-off SDC, the constraints as sign-off reads them at one corner

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
suppress_message STA 1212

# Read the design at the corner
source [file join [file dirname [info script]] handoff_session.tcl]
handoff_read_design $level $corner $::env(SDC_LIB_DIR) $::env(SDC_SEQ_DIR) $::env(SDC_MACRO_LIBS) $::env(SDC_LEFS) \
    $::env(SDC_NETLIST) $::env(SDC_SPEF)

# Note where each exception is set
# A path exception carries its site in -comment, which write_sdc keeps. The other kinds are matched
# by their objects. The timer reads the command of every frame on the stack as a list, so a
# wrapper runs nothing that is not one.
set generator [file normalize [info script]]
set sites [open $::env(SDC_SITES) w]
set site_count 0
set object_commands {set_case_analysis set_timing_derate set_disable_timing set_sense set_logic_zero set_logic_one}

proc object_names {objects} {
    lmap object $objects { expr {[catch { get_full_name $object } name] ? [get_name $object] : $name} }
}

proc note_site {command arguments} {
    set site ""
    for {set level [expr {[info frame] - 1}]} {$level > 0 && $site eq ""} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] ne $::generator} {
            set site "[dict get $frame file]\t[dict get $frame line]"
        }
    }
    if {$site eq ""} { error "$command is called outside a sourced file" }
    incr ::site_count
    puts $::sites "site\t$::site_count\t$command\t$site"
    set objects [lindex $arguments end]
    set global_derate [expr {$command eq "set_timing_derate" && ([string index $objects 0] eq "-" || [string is double $objects])}]
    if {$command in $::object_commands && !$global_derate} {
        foreach name [object_names $objects] { puts $::sites "object\t$::site_count\t$command\t$name" }
    }
    return $::site_count
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set command [linsert $args 0 ::handoff_COMMAND -comment "handoff site [note_site COMMAND $args]"]
        uplevel 1 $command
    }]
}
foreach command $object_commands {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        note_site COMMAND $args
        set command [linsert $args 0 ::handoff_COMMAND]
        uplevel 1 $command
    }]
}

# Read the constraints with the variables that sign-off sets
handoff_signoff_variables $mode $corner
if {[catch { source $::env(SDC_SOURCE) } message]} {
    puts $::errorInfo
    exit 1
}
set_propagated_clock [all_clocks]
close $sites

# List the ports, for the names that the written file may shorten
set channel [open $::env(SDC_PORTS) w]
foreach port [get_ports *] { puts $channel "[get_full_name $port]\t[get_property $port direction]" }
close $channel

write_sdc -no_timestamp -digits 3 $::env(SDC_RAW)
puts "handoff_sdc: wrote $::env(SDC_RAW)"
