# Hand-off timing sessions

# Read the kit's cells, the macros' views, the abstracts, the netlist and its SPEF at one corner
# The kit's cells come first, so that the session works in their units (ps and fF). The sequential
# cells come from the copies with the clock gates released. The abstracts let the SDC helper tell
# macros from registers.
proc handoff_read_design {level corner lib_dir seq_dir macro_libs lefs netlist spef} {
    set kit_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
            read_liberty $folder/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date
        }
    }
    foreach library $macro_libs { read_liberty $library }
    foreach lef $lefs { read_lef $lef }
    read_verilog $netlist
    link_design $level
    read_spef $spef
}

# Set what sign-off sets before it reads a project SDC: the built clock trees, and its mode, corner
# and role as variables of both kinds
proc handoff_signoff_variables {mode corner} {
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [string toupper $corner] SIGNOFF_ROLE [dict get {ss slow ff fast} $corner]] {
        set ::$name $value
        set ::env($name) $value
    }
}
