# Cluster top views and checks

# Read the timing views of the SRAMs, whose one typical view serves every corner, and the tile's
foreach corner $::flow_corners {
    foreach sram $::macro_srams { read_liberty -corner $corner $::lib_dir/$sram.lib }
    read_liberty -corner $corner [dict get $::macro_tile_libs $corner]
}

# Find the instances of a master, sorted by name
proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Stop if a supply pin of any instance is left open
proc check_supplies {stage} {
    set open_supplies {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_supplies]} { error "$stage: [llength $open_supplies] supply pins are open, such as [lrange $open_supplies 0 4]" }
}
