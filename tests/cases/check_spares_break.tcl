# Broken spare groups

# Read a level's final DEF (the tile's unless LEVEL names another), then take spare group 1 out
# (CASE_MODE group_removed), leave input B of its first NAND2 on no net (CASE_MODE input_open), or move
# every spare flop on apb_clk to core_clk (CASE_MODE clock_moved, the top). check_spares must refuse each
# for its own reason.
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
    default { error "case: unknown CASE_MODE $::env(CASE_MODE)" }
}
write_def $::env(CASE_OUT)
