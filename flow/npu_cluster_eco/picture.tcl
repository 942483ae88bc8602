# Picture of the ECO'd region

source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the used spares and the rerouted nets from the pin edits
set channel [open $::env(ECO_EDITS)]
set used {}
set nets {}
foreach row [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $row ,] inst pin old new
    if {[string match ${spare_prefix}* $inst]} { dict set used $inst 1 }
    foreach name [list $old $new] { if {$name ne ""} { dict set nets $name 1 } }
}
close $channel
set used [dict keys $used]
set nets [dict keys $nets]

# Frame the used spares and every pin of the rerouted nets, with a margin
set boxes {}
foreach name $used { lappend boxes [[$block findInst $name] getBBox] }
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] { lappend boxes [[$iterm getInst] getBBox] }
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - 4.0}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - 4.0}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 4.0}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + 4.0}]
puts "picture: [llength $used] used spares, [llength $nets] rerouted nets, area $x0 $y0 $x1 $y1 um"

# Cells in outline, unused spares in yellow, used spares in red, the rerouted nets' wires in blue
proc picture_view {file area} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name ${::spare_prefix}* -highlight 1
    foreach name $::used { select -type Inst -name $name -highlight 0 }
    foreach name $::nets { select -type Net -name $name -highlight 3 }
    gui::clear_selections

    # Name each group that holds used spares to the right of its used cells
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    foreach name $::used {
        regexp "^${::spare_prefix}(\\d+)_" $name -> group
        dict lappend groups $group [[[ord::get_db_block] findInst $name] getBBox]
    }
    dict for {group boxes} $groups {
        set x [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 6.0}]
        set y [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]
        add_label -position [list $x $y] -anchor center -color white -size 10 "group $group: [llength $boxes] used"
    }
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $file
}
gui::show [list picture_view $::env(PICTURE) [list $x0 $y0 $x1 $y1]] false
