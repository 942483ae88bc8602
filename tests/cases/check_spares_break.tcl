# Broken spare groups

# Read a level's final DEF (the tile's unless LEVEL names another), then take spare group 1 out
# (CASE_MODE group_removed), leave input B of its first NAND2 on no net (CASE_MODE input_open), or move
# every spare flop on apb_clk to core_clk (CASE_MODE clock_moved, the top). check_spares must refuse each
# for its own reason.
# On the top, CASE_MODE pin_edits applies the pin edit list named by CASE_EDITS, and its DEF stands in for
# the metal-only change's DEF while that is not built. On either DEF, used_tied puts a used spare's input
# back on its tie net, and unused_joined joins an unused spare's input to logic.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mac_tile"}]
source flow/$level/settings.tcl
source flow/common/scan.tcl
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
    pin_edits {
        # Move each listed pin from its old net to its new one
        set channel [open $::env(CASE_EDITS)]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[string trim [lindex $lines 0]] ne "instance,pin,old_net,new_net"} { error "case: $::env(CASE_EDITS) has no header" }
        set created 0
        foreach line [lrange $lines 1 end] {
            lassign [split [string trim $line] ,] name pin old new
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "case: no pin $name/$pin" }
            set iterm [$inst findITerm $pin]
            set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {$net ne $old} { error "case: $name/$pin is on '$net', not on '$old'" }
            $iterm disconnect
            if {$new eq ""} continue
            set target [$block findNet $new]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create $block $new]
                incr created
            }
            $iterm connect $target
        }
        puts "case: [expr {[llength $lines] - 1}] pin edits of $::env(CASE_EDITS) applied, $created nets created"
    }
    used_tied {
        # Put the used inverter's input back on its tie net
        set inst [$block findInst ${spare_prefix}9_inv_0]
        set tie [$block findNet ${spare_prefix}9_tie_0_low]
        if {$inst eq "NULL" || $tie eq "NULL"} { error "case: no cell ${spare_prefix}9_inv_0 or net ${spare_prefix}9_tie_0_low" }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $tie
        puts "case: ${spare_prefix}9_inv_0/A back on ${spare_prefix}9_tie_0_low"
    }
    unused_joined {
        # Join an unused NAND2 input to the net that the used inverter takes
        set inst [$block findInst ${spare_prefix}9_nand2_0]
        set net [$block findNet u_control._0050_]
        if {$inst eq "NULL" || $net eq "NULL"} { error "case: no cell ${spare_prefix}9_nand2_0 or net u_control._0050_" }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        puts "case: ${spare_prefix}9_nand2_0/A joined to u_control._0050_"
    }
    default { error "case: unknown CASE_MODE $::env(CASE_MODE)" }
}
write_def $::env(CASE_OUT)
