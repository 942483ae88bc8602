# Cluster top picture

source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Read the views and the layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(STAGE_IN)

set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set picture_wires [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : {}}]
set picture_units [expr {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS)}]
set picture_mark [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : {}}]
set picture_spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
set picture_label_size 40
set picture_spare_label_size 12
source flow/common/spares.tcl

# Units shaded by highlight group, each by the prefixes of its instance names
# The GUI has eight highlight groups, of which the dark green one is left out, because it cannot be
# told from the vector engine's green. Cells outside these units (the top's glue, repair buffers and
# clock buffers) keep the plain outline. The select command takes each name as a glob pattern, though
# its help speaks of a regular expression.
set unit_groups {
    0 {u_vector.*}
    1 {g_rmw* u_psum_schedule.* u_psum_bank_*._*}
    2 {u_act_feeder.* u_wt_feeder.* u_act_bank_*._* u_wt_bank_*._*}
    3 {u_load.* u_load_skid.* u_store_skid.*}
    4 {u_apb.*}
    6 {u_psum_bank_*.u_macro u_act_bank_*.u_macro u_wt_bank_*.u_macro}
    7 {u_sequencer.* u_control.*}
}

# Show cells, macros, blockages and pins, and the routed layers that PICTURE_WIRES names, without the grid
# The picture is drawn in a hidden window, because save_image writes nothing from a plain -gui session.
proc picture_view {file} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::picture_wires { gui::set_display_controls "Layers/$layer" visible true }
    if {![llength $::picture_wires]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    if {$::picture_units} {
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        foreach {group patterns} $::unit_groups {
            foreach pattern $patterns { select -type Inst -name $pattern -highlight $group }
        }
        gui::clear_selections

        # Name each tile copy in its middle, large enough to read once the picture is scaled down
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $::macro_tile} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            add_label -position [list $x $y] -anchor center -color white -size $::picture_label_size [$inst getName]
        }
    }

    # Mark the spare cells in yellow, and number each group beside its centre
    if {$::picture_spares} {
        select -type Inst -name ${::spare_prefix}* -highlight 1
        gui::clear_selections
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        dict for {group centre} [spares_centres [ord::get_db_block] $::spare_prefix] {
            lassign $centre x y
            add_label -position [list [expr {$x / $dbu}] [expr {$y / $dbu + 3.0}]] -anchor center -color yellow -size $::picture_spare_label_size $group
        }
    }

    # Mark the cells that PICTURE_MARK names, and nothing else
    if {[llength $::picture_mark]} {
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach pattern $::picture_mark { select -type Inst -name $pattern -highlight 0 }
        gui::clear_selections
    }
    gui::fit
    save_image -resolution $::picture_resolution $file
}
gui::show [list picture_view $::env(PICTURE)] false
