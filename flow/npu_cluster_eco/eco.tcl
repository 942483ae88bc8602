# Functional ECO on the routed top

source flow/common/level.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
file mkdir $out_dir
stage_open $::env(STAGE_IN) $flow_sdc
set_propagated_clock [all_clocks]
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source flow/common/scan.tcl
foreach hook $flow_stage_hooks { $hook }
set block [ord::get_db_block]
set prefix eco

# Record the start
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $start] cells at the start"

# Open the incremental session ahead of the edits
hook_follow_edits 0

# Take on the target netlist
# The port nets are held against repair, and the new logic changes the signal at some of the
# ports, so their hold is lifted for this step only.
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        lappend held [$net getName]
        $net setDoNotTouch 0
    }
}
set changed_nets [hook_take_netlist $::env(ECO_TARGET)]

# Keep the input ports' buffers in front of the new logic
# Where the solver finds a port's own net equal to a signal that the new logic reads, it connects
# the new gate to the port, behind no buffer. Such a gate moves to the port buffer's output.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    set inner [[$buffer findITerm Y] getNet]
    set inner_held [$inner isDoNotTouch]
    $inner setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[dict exists $start [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $inner
        puts "eco: [[$iterm getInst] getName] reads [$bterm getName] behind its buffer [$buffer getName]"
    }
    $inner setDoNotTouch $inner_held
}

# Hold the port nets again
foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# Sort the cells into kept, added and removed
set added {}
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $start [$inst getName]]} {
        lappend kept $inst
    } else {
        lappend added $inst
    }
}
set removed [lmap name [dict keys $start] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]
puts "eco: $changed_nets nets changed, [llength $added] cells added, [llength $removed] removed"

# Give every new cell the ECO's prefix
set flops {}
foreach inst $added {
    if {![string match $prefix* [$inst getName]]} { $inst rename ${prefix}_[$inst getName] }
    if {[[$inst getMaster] isSequential]} { lappend flops $inst }
}
puts "eco: [llength $flops] new registers"

# Swap the new registers for their scan twins, in place
set twins {}
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set at [string first _ASAP7 $master_name]
    set base [string range $master_name 0 $at-1]
    if {![dict exists $scan_swap $base]} { error "eco: no scan twin for [$inst getName] ($master_name)" }
    set twin [[ord::get_db] findMaster [dict get $scan_swap $base][string range $master_name $at end]]
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend twins $inst
}
set flops $twins
set added [lmap inst [$block getInsts] { if {[string match $prefix* [$inst getName]]} { set inst } else continue }]

# Join each new register to the nearest leaf of its clock tree
# A leaf is a net of the tree below the register's clock source that already clocks registers.
proc eco_clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [[$driver getInst] getMaster] eq "NULL"} { return $net }
        set gate [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$gate getMaster] getName]]} { return $net }
        set net [[$gate findITerm A] getNet]
    }
}

proc eco_clock_leaves {source} {
    set leaves {}
    set nets [list $source]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set clocks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set gate [$iterm getInst]
            set master [[$gate getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[$gate findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFHQN)} $master]} {
                incr clocks
            }
        }
        if {$clocks} { lappend leaves $net }
    }
    return $leaves
}

proc eco_distance {inst net} {
    lassign [$inst getLocation] x y
    set best 1e12
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            return [expr {abs($dx - $x) + abs($dy - $y)}]
        }
    }
    return $best
}

set clock_record [open $out_dir/eco_clocks.txt w]
foreach inst $flops {
    set clock [$inst findITerm CLK]
    set source [eco_clock_source [$clock getNet]]
    set best ""
    foreach leaf [eco_clock_leaves $source] {
        set distance [eco_distance $inst $leaf]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no clock leaf below [$source getName] for [$inst getName]" }
    $clock disconnect
    $clock connect $best
    puts $clock_record "[$inst getName] [$source getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}
close $clock_record
puts "eco: joined [llength $flops] registers to their clock trees' nearest leaves"

# Insert each new register into the nearest scan chain of its clock domain
# The new register takes the place behind the nearest register of the same domain, so that its
# predecessor's scan path (buffers and all) now leads to it, and its own output to the old successor.
proc eco_scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI"} { return [list $net $iterm] }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                set scan_only 1
                foreach load [$out getITerms] {
                    if {![$load isOutputSignal] && [[$load getMTerm] getName] ni {SI A}} { set scan_only 0 }
                }
                if {$scan_only} { lappend nets $out }
            }
        }
    }
    return ""
}

# Take the scan enable from the nearest leaf of its tree that has room
# Each leaf drives up to the tree's fanout bound, and the slew limit holds there, so a leaf takes at
# most eco_enable_loads new registers. The flops near the APB block share two leaves otherwise.
set eco_enable_loads 4
set enable_taken {}
proc eco_enable_net {inst kept} {
    lassign [$inst getLocation] x y
    set order {}
    foreach other $kept {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] ox oy
        lappend order [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    foreach entry [lsort -integer -index 0 $order] {
        set net [[[lindex $entry 1] findITerm SE] getNet]
        set name [$net getName]
        set taken [expr {[dict exists $::enable_taken $name] ? [dict get $::enable_taken $name] : 0}]
        if {$taken < $::eco_enable_loads} {
            dict set ::enable_taken $name [expr {$taken + 1}]
            return $net
        }
    }
    error "eco: no scan enable leaf with room for [$inst getName]"
}

set scan_record [open $out_dir/eco_scan.txt w]
set insertions {}
foreach inst $flops {
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    foreach other $kept {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[scan_clock_root [$other findITerm CLK]] ne $root} continue
        set link [eco_scan_successor $other]
        if {$link eq ""} continue
        set best $other
        set best_distance $distance
        set best_link $link
    }
    if {$best eq ""} { error "eco: no scan chain of $root near [$inst getName]" }
    lassign $best_link net successor
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [eco_enable_net $inst $kept]
    puts $scan_record "[$inst getName] $root after [$best getName] before [[$successor getInst] getName]"
    lappend insertions $inst $best
}
close $scan_record
puts "eco: inserted [llength $flops] registers into the scan chains"

# Write the scan chains' record with the new registers in their places
# The names keep their escapes, so each line is split as text rather than read as a list.
set inserted {}
foreach {inst best} $insertions { dict lappend inserted [$best getName] [$inst getName] }
set source [open $::env(ECO_CHAINS)]
set record [open $out_dir/scan_chains.txt w]
foreach line [split [string trim [read $source]] \n] {
    set space [string first " " $line]
    set chain [string range $line 0 $space-1]
    set name [string range $line $space+1 end]
    puts $record $line
    if {[dict exists $inserted $name]} {
        foreach new [lreverse [dict get $inserted $name]] { puts $record "$chain $new" }
    }
}
close $source
close $record

# Hold every start cell where it is and as it is, and every net that no new cell touches
# Repair then reaches only the ECO's logic and the nets into and out of it. The start cells are
# fixed for the legalizer as well, since holding them against repair does not stop it moving them.
set statuses {}
foreach inst $kept {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set touched 0
    foreach iterm [$net getITerms] { if {[string match $prefix* [[$iterm getInst] getName]]} { set touched 1; break } }
    if {!$touched} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $kept] start cells and [llength $held_nets] nets held"

# Place and route the new cells globally, and judge timing there
set placed [hook_follow_edits 0]
puts "eco: placed and routed globally: $placed"
report_checks -through [get_cells $prefix*] -path_delay max -format full_clock_expanded -fields {slew cap input} -digits 1 > $out_dir/eco_paths_grt.txt
report_checks -through [get_cells $prefix*] -path_delay min -format full_clock_expanded -digits 1 >> $out_dir/eco_paths_grt.txt
level_report $out_dir/grt eco_grt

# Repair setup of the new logic on the global routes, in each sign-off mode
# Hold waits for the extracted wires: the start's own nets, timed on global-route estimates in place
# of their routed wires, read hold misses of up to 140 ps at the SRAMs' data pins that the routed
# layout does not have. The functional mode runs again last, to take back what the shift mode cost it.
proc eco_prefix_new {start prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $start [$inst getName]] && ![string match $prefix* [$inst getName]]} { $inst rename ${prefix}_[$inst getName] }
    }
}

set rounds [concat {*}[lmap {mode sdc folder} $flow_report_modes { list $mode $sdc }]]
foreach {mode sdc} [concat $rounds [lrange $rounds 0 1]] {
    set ::SIGNOFF_MODE $mode
    stage_read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    puts "eco: setup repair on the global routes in the $mode mode"
    repair_timing -setup -setup_margin $eco_setup_margin
}
eco_prefix_new $start $prefix
set placed [hook_follow_edits 0]
puts "eco: after repair on the global routes: $placed"
stage_save $out_dir/grt
level_report $out_dir/grt eco_grt_repaired

# Route in detail and mend the markers
set routed [hook_follow_edits 1]
puts "eco: routed in detail: $routed"
set markers [level_mend_markers $out_dir $eco_reroute_rounds eco]

# Repair on extracted wires, in each sign-off mode
foreach {mode sdc} [concat $rounds [lrange $rounds 0 1]] {
    set ::SIGNOFF_MODE $mode
    stage_read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "eco: repair on the routed wires in the $mode mode"
    hook_repair_routed $eco_setup_margin $eco_hold_margin $platform_dir/rcx_patterns.rules
}
set markers [level_mend_markers $out_dir $eco_reroute_rounds eco]
eco_prefix_new $start $prefix

# Fill the gaps that the new cells left, and release the hold on the start cells
set final_fillers [concat {*}[lmap vt $flow_vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $final_fillers
dict for {name status} $statuses {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach net $held_nets { $net setDoNotTouch 0 }
global_connect
check_placement

# Count what the ECO changed
set moved 0
set resized 0
set added 0
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start $name]} { incr added; continue }
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed_list [open $out_dir/eco_removed.txt w]
dict for {name entry} $start {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $removed_list "$name [lindex $entry 0]"
    }
}
close $removed_list
set summary [open $out_dir/eco_cells.txt w]
puts $summary "added $added removed $removed resized $resized moved $moved markers $markers"
close $summary
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; $markers markers left"

# Save, with the hand-off netlist free of taps and fillers
write_db $out_dir/$flow_design.odb
write_def $out_dir/$flow_design.def
write_verilog -remove_cells [concat [list $floorplan_tap] $final_fillers] $out_dir/$flow_design.v
unset ::SIGNOFF_MODE
level_extract $out_dir eco_final

# Report the worst paths through the ECO's cells on the extracted wires, in the functional mode
set ::SIGNOFF_MODE func
stage_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_checks -through [get_cells $prefix*] -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/eco_paths_final.txt
report_checks -through [get_cells $prefix*] -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $out_dir/eco_paths_final.txt
