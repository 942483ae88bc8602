# Cluster top bump feed points

source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {double([[$block getDieArea] dx]) / $dbu}]

# Collect the M9 straps of each rail
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { expr {double($value) / $dbu} }]
        }
    }
    if {![llength $straps($net_name)]} { error "bumps: $net_name has no M9 strap" }
}

# Lay out the bump sites
# The sites lie on a grid of grid_bump_pitch centred on the die. VDD takes even columns of even rows
# and VSS odd columns of odd rows, so each rail repeats every two pitches, staggered by one.
set first [expr {$die / 2 - $grid_bump_pitch * (floor(($die / 2 - $grid_bump_pitch / 2) / $grid_bump_pitch) + 0.5)}]
set sites [expr {int(floor(($die - $first) / $grid_bump_pitch)) + 1}]

# Spread each bump's feed over its pad
# Every M9 strap of the bump's rail under the pad gets points at the pad's centre line and at a
# quarter and a half pad above and below it, where the strap runs.
set half [expr {$grid_bump_pad / 2}]
set offsets [list [expr {-$half}] [expr {-$half / 2}] 0 [expr {$half / 2}] $half]
foreach net_name {VDD VSS} {
    set points($net_name) {}
    set bumps($net_name) 0
}
for {set column 0} {$column < $sites} {incr column} {
    for {set row 0} {$row < $sites} {incr row} {
        if {$column % 2 != $row % 2} continue
        set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
        set x [expr {$first + $column * $grid_bump_pitch}]
        set y [expr {$first + $row * $grid_bump_pitch}]
        set fed 0
        foreach strap $straps($net_name) {
            lassign $strap x0 y0 x1 y1
            if {$x1 < $x - $half || $x0 > $x + $half} continue
            foreach offset $offsets {
                set point_y [expr {$y + $offset}]
                if {$point_y < $y0 || $point_y > $y1} continue
                lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
                incr fed
            }
        }
        if {!$fed} { error [format "bumps: the %s bump at %.1f %.1f has no strap under its pad" $net_name $x $y] }
        incr bumps($net_name)
    }
}

# Write the points into the power section of the sign-off configuration
# The lines between the two marks are replaced, so the rest of the file stays as it is.
set config $::env(BUMPS_TOML)
set channel [open $config r]
set lines [split [read -nonewline $channel] \n]
close $channel
set begin [lsearch -exact $lines "# Feed points begin: written by make npu_cluster-bumps from the placed grid"]
set end [lsearch -exact $lines "# Feed points end"]
if {$begin < 0 || $end < $begin} { error "bumps: $config has no marks for the feed points" }
set block_lines {}
foreach net_name {VDD VSS} {
    lappend block_lines "sources.$net_name = \[" "    [join $points($net_name) ",\n    "]," "\]"
    puts [format "bumps: %s %d bumps, %d points" $net_name $bumps($net_name) [llength $points($net_name)]]
}
set lines [concat [lrange $lines 0 $begin] $block_lines [lrange $lines $end end]]
set channel [open $config w]
puts $channel [join $lines \n]
close $channel
puts "bumps: wrote the feed points into $config"
