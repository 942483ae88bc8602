# Pin edits of the metal-only ECO

source flow/common/level.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
file mkdir $out_dir
set block [ord::get_db_block]

# Read the edit list
# Each row moves one pin from its old net to its new one. An empty old net is a spare's output,
# which had none; a new net that the database lacks is made here.
set channel [open $::env(ECO_EDITS)]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
if {![llength $rows]} { error "edit: no pin edits in $::env(ECO_EDITS)" }
set edits {}
foreach row $rows {
    set fields [split [string trim $row] ,]
    if {[llength $fields] != 4} { error "edit: cannot read the row '$row'" }
    lappend edits $fields
}

# Check every row against the database before changing anything
set touched_nets {}
set touched_spares {}
foreach edit $edits {
    lassign $edit inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "edit: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "edit: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $old_name} { error "edit: $inst_name/$pin is on '$current', not on '$old_name'" }
    if {$new_name eq ""} { error "edit: $inst_name/$pin has no new net" }
    if {[$inst isDoNotTouch] && ![string match ${spare_prefix}* $inst_name]} {
        error "edit: $inst_name is dont_touch and no spare"
    }
    if {[string match ${spare_prefix}* $inst_name]} { dict set touched_spares $inst_name 1 }
    foreach name [list $old_name $new_name] { if {$name ne ""} { dict set touched_nets $name 1 } }
}
set touched_nets [dict keys $touched_nets]
set touched_spares [dict keys $touched_spares]

# Free the spares and their tie nets for the edits
set freed {}
foreach name $touched_spares {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend freed $inst }
}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        if {![string match ${spare_prefix}*_low $name]} { error "edit: net $name is dont_touch and no spare tie net" }
        $net setDoNotTouch 0
        lappend freed $net
    }
}

# Move each pin
set created 0
foreach edit $edits {
    lassign $edit inst_name pin old_name new_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $new_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $new_name]
        $net setSigType SIGNAL
        incr created
    }
    if {$old_name ne ""} { $iterm disconnect }
    $iterm connect $net
    puts "edit: $inst_name/$pin from '$old_name' to $new_name"
}

# Hold the spares and tie nets again
foreach object $freed { $object setDoNotTouch 1 }

# Take the wires of every net that the edits touch
# The scratch session routes these nets alone, with every other net held as it is.
foreach name $touched_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1} { error "edit: net $name has $drivers drivers" }
}
set channel [open $out_dir/nets.txt w]
puts $channel [join [lsort $touched_nets] \n]
close $channel
puts "edit: [llength $edits] pin edits on [llength $touched_spares] spares, $created new nets, [llength $touched_nets] nets to route"

# Save the edited database with the touched nets unrouted
write_db $out_dir/$flow_design.odb
write_def $out_dir/$flow_design.def
