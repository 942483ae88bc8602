# Broken spare groups

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mac_tile"}]
source flow/$level/settings.tcl
source flow/common/scan.tcl

# Read the level
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {[info exists macro_srams]} {
    foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
    read_lef $macro_tile_lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set group ${spare_prefix}1_

proc is_tie {inst} { regexp {^TIE(HI|LO)} [[$inst getMaster] getName] }
proc tie_driven {net} { expr {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_tie [[$net getFirstOutput] getInst]]} }

# Read the choice of the used_chosen case, one name a line after its key
proc read_choice {} {
    set channel [open $::env(CASE_CHOICE)]
    set choice {}
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\S+) (\S+)$} $line -> key value]} { error "case: unparsed line in $::env(CASE_CHOICE): $line" }
        dict set choice $key $value
    }
    close $channel
    return $choice
}

# Break it
switch $::env(CASE_MODE) {
    group_removed {
        # Remove the group's cells, then the nets that only they used
        set nets {}
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match ${group}* [$inst getName]]} continue
            foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 } }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {!$removed} { error "case: no cell named ${group}*" }
        foreach net [dict keys $nets] {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        puts "case: $removed cells of ${group}* removed"
    }
    input_open {
        # Take one gate input off its tie cell
        set inst [$block findInst ${group}nand2_0]
        if {$inst eq "NULL"} { error "case: no cell ${group}nand2_0" }
        [$inst findITerm B] disconnect
        puts "case: ${group}nand2_0/B left on no net"
    }
    clock_moved {
        # Clock the APB side's spare flops from core_clk's port net
        set core [[$block findBTerm core_clk] getNet]
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match ${spare_prefix}* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
            set clock [$inst findITerm CLK]
            if {[scan_clock_root $clock] ne "apb_clk"} continue
            $clock disconnect
            $clock connect $core
            incr moved
        }
        if {!$moved} { error "case: no spare flop on apb_clk" }
        puts "case: $moved spare flops moved from apb_clk to core_clk"
    }
    used_chosen {
        # Take the groups in order of distance from the die's centre
        set die [$block getDieArea]
        set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
        set groups {}
        foreach inst [$block getInsts] {
            if {![regexp "^[string map {. \\.} $spare_prefix](\[0-9\]+)_buf_0\$" [$inst getName] -> number]} continue
            set box [$inst getBBox]
            dict set groups $number [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
        }
        if {![dict size $groups]} { error "case: no cell named ${spare_prefix}*_buf_0" }
        set order [lmap {number distance} [lsort -real -stride 2 -index 1 $groups] { set number }]

        # Collect the logic nets that a spare buffer could take
        # A net qualifies when a logic cell drives it, a logic cell input other than a clock loads it,
        # and it has no port, clock or spare on it. Names with a comma or a space would break the list.
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [regexp {[, ]} [$net getName]]} continue
            set driver ""
            set load ""
            set usable 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ${spare_prefix}* [$inst getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set usable 0
                    break
                }
                if {[$iterm isOutputSignal]} {
                    if {[$master isBlock] || [is_tie $inst]} { set usable 0; break }
                    set driver $inst
                } elseif {$load eq "" && [$iterm isInputSignal] && ![$master isBlock]} {
                    set load $iterm
                }
            }
            if {!$usable || $driver eq "" || $load eq ""} continue
            set box [$driver getBBox]
            lappend candidates [list $net $load [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        puts "case: [llength $candidates] logic nets could take a spare buffer"

        # Choose the nearest such net to a group's first buffer, within the reach
        set reach [expr {[info exists ::env(CASE_REACH)] ? $::env(CASE_REACH) : 25.0}]
        set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
        set chosen ""
        foreach number $order {
            set spare [$block findInst ${spare_prefix}${number}_buf_0]
            set tie [[$spare findITerm A] getNet]
            if {![tie_driven $tie]} continue
            set box [$spare getBBox]
            set spare_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set spare_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set nearest $limit
            foreach candidate $candidates {
                lassign $candidate net load x y
                set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set chosen [list $spare $tie $net $load $distance]
                }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} { error "case: no logic net within $reach um of a tied spare buffer" }
        lassign $chosen spare tie net load distance
        set spare_name [$spare getName]
        set net_name [$net getName]
        puts [format "case: %s takes %s, driven %.1f um away" $spare_name $net_name [expr {$distance / [$block getDbUnitsPerMicron]}]]

        # Choose an unused gate of the same group with a tied input A
        set group_prefix [string range $spare_name 0 [string last _buf_0 $spare_name]]
        set unused ""
        set members [lmap inst [$block getInsts] { expr {[string match ${group_prefix}* [$inst getName]] ? [$inst getName] : [continue]} }]
        foreach name [lsort $members] {
            set input [[$block findInst $name] findITerm A]
            if {$name eq $spare_name || $input eq "NULL" || ![tie_driven [$input getNet]]} continue
            set unused $name
            break
        }
        if {$unused eq ""} { error "case: no unused gate with a tied input A in ${group_prefix}*" }

        # Write the buffer in front of one load as a pin edit list
        set buffered case_buffered
        if {[$block findNet $buffered] ne "NULL"} { error "case: the DEF already has a net $buffered" }
        set channel [open $::env(CASE_EDITS) w]
        puts $channel "instance,pin,old_net,new_net"
        puts $channel "$spare_name,A,[$tie getName],$net_name"
        puts $channel "$spare_name,Y,,$buffered"
        puts $channel "[[$load getInst] getName],[[$load getMTerm] getName],$net_name,$buffered"
        close $channel

        # Apply the list as written
        set channel [open $::env(CASE_EDITS)]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        foreach line [lrange $lines 1 end] {
            lassign [split $line ,] name pin old new
            set iterm [[$block findInst $name] findITerm $pin]
            set before [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {$before ne $old} { error "case: $name/$pin is on '$before', not on '$old'" }
            $iterm disconnect
            set target [$block findNet $new]
            if {$target eq "NULL"} { set target [odb::dbNet_create $block $new] }
            $iterm connect $target
        }
        puts "case: [expr {[llength $lines] - 1}] pin edits of $::env(CASE_EDITS) applied"

        # Keep the choice for the cases that follow
        set channel [open $::env(CASE_CHOICE) w]
        puts $channel "spare $spare_name"
        puts $channel "tie [$tie getName]"
        puts $channel "net $net_name"
        puts $channel "unused $unused"
        close $channel
        puts "case: $unused stays unused"
    }
    used_tied {
        # Put the used buffer's input back on its tie net
        set choice [read_choice]
        set inst [$block findInst [dict get $choice spare]]
        set tie [$block findNet [dict get $choice tie]]
        if {$inst eq "NULL" || $tie eq "NULL"} { error "case: no cell [dict get $choice spare] or net [dict get $choice tie]" }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $tie
        puts "case: [dict get $choice spare]/A back on [dict get $choice tie]"
    }
    unused_joined {
        # Join an unused gate's input to the net that the used buffer takes
        set choice [read_choice]
        set inst [$block findInst [dict get $choice unused]]
        set net [$block findNet [dict get $choice net]]
        if {$inst eq "NULL" || $net eq "NULL"} { error "case: no cell [dict get $choice unused] or net [dict get $choice net]" }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        puts "case: [dict get $choice unused]/A joined to [dict get $choice net]"
    }
    default { error "case: unknown CASE_MODE $::env(CASE_MODE)" }
}
write_def $::env(CASE_OUT)
