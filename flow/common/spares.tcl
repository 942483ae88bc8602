# Spare cells

# Return the centres of the logic cells in database units
# Repeaters inside a keep-out box (the top's channels) are left out, as are taps, fillers and decaps.
proc spares_logic_cells {block keepouts} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [spares_inside $keepouts $x $y]} continue
        lappend cells [list $x $y]
    }
    return $cells
}

# Tell whether a point lies in any of the boxes
proc spares_inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Return the point of a list nearest to x y, and its squared distance
proc spares_nearest {points x y} {
    set best ""
    set best_distance Inf
    foreach point $points {
        lassign $point px py
        set distance [expr {double($px - $x) ** 2 + double($py - $y) ** 2}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Find the group sites among the logic
# The logic's bounding box is cut into equal boxes no wider than the pitch. Each box that holds enough
# logic gets a site at the logic cell nearest its cells' centroid, so the site stands among its logic.
# A cell that is still farther than reach from every site starts a site of its own, and a site whose
# cells other sites reach is dropped.
proc spares_find_sites {cells pitch reach min_cells} {
    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lmap cell $cells { lindex $cell 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set columns [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$xs] - $x0) / $pitch)))}]
    set lines [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$ys] - $y0) / $pitch)))}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - $x0 + 1) / $columns}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - $y0 + 1) / $lines}]

    # Site each well-filled box
    set boxes {}
    foreach cell $cells {
        lassign $cell x y
        dict lappend boxes [expr {int(($x - $x0) / $width)}],[expr {int(($y - $y0) / $height)}] $cell
    }
    set sites {}
    foreach key [lsort -dictionary [dict keys $boxes]] {
        set members [dict get $boxes $key]
        if {[llength $members] < $min_cells} continue
        set centre_x [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 0 }]] / double([llength $members])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / double([llength $members])}]
        lappend sites [lindex [spares_nearest $members $centre_x $centre_y] 0]
    }
    puts "spares: $columns x $lines boxes of [format %.1f [expr {$width / $::spares_dbu}]] x [format %.1f [expr {$height / $::spares_dbu}]] um, [llength $sites] with a site"

    # Give the cells left out a site of their own
    set limit [expr {double($reach) ** 2}]
    set uncovered [lmap cell $cells { expr {[lindex [spares_nearest $sites {*}$cell] 1] > $limit ? $cell : [continue]} }]
    set added 0
    while {[llength $uncovered]} {
        set seed [lindex $uncovered 0]
        set near [lmap cell $uncovered { expr {[lindex [spares_nearest [list $seed] {*}$cell] 1] <= $limit ? $cell : [continue]} }]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap cell $near { lindex $cell 0 }]] / double([llength $near])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap cell $near { lindex $cell 1 }]] / double([llength $near])}]
        set site [lindex [spares_nearest $near $centre_x $centre_y] 0]
        if {[lindex [spares_nearest [list $site] {*}$seed] 1] > $limit} { set site $seed }
        lappend sites $site
        incr added
        set uncovered [lmap cell $uncovered { expr {[lindex [spares_nearest [list $site] {*}$cell] 1] > $limit ? $cell : [continue]} }]
    }
    puts "spares: $added sites added for logic farther than [format %.1f [expr {$reach / $::spares_dbu}]] um from the others"

    # Drop every site whose cells all lie within reach of another site, those that serve fewest first
    # A box edge that cuts one strip of logic leaves two sites a few microns apart.
    set served {}
    set cover {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
        lassign [lindex $sites $index] site_x site_y
        set members {}
        set cell_index 0
        foreach cell $cells {
            lassign $cell x y
            if {abs($x - $site_x) <= $reach && abs($y - $site_y) <= $reach && double($x - $site_x) ** 2 + double($y - $site_y) ** 2 <= $limit} {
                lappend members $cell_index
                dict incr cover $cell_index
            }
            incr cell_index
        }
        lappend served [list $index [llength $members] $members]
    }
    set dropped {}
    foreach entry [lsort -integer -index 1 $served] {
        lassign $entry index count members
        set needed 0
        foreach cell_index $members { if {[dict get $cover $cell_index] < 2} { set needed 1; break } }
        if {$needed} continue
        foreach cell_index $members { dict incr cover $cell_index -1 }
        dict set dropped $index 1
    }
    set kept {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
        if {![dict exists $dropped $index]} { lappend kept [lindex $sites $index] }
    }
    puts "spares: [dict size $dropped] sites dropped whose logic other sites reach, [llength $kept] left"
    return $kept
}

# Return the ungated clock net of the register nearest to a site
proc spares_clock_net {block registers x y} {
    set register [lindex [spares_nearest $registers $x $y] 0]
    return [[$block findBTerm [lindex $register 3]] getNet]
}

# Return the clock nets of a group's two flops
# The first flop takes the clock of the register nearest the site. Where registers of another clock lie
# within reach, the second flop takes the nearest of them, so that a change in either domain finds a
# spare flop on its own clock nearby.
proc spares_flop_clocks {block registers x y reach} {
    set first [spares_clock_net $block $registers $x $y]
    set others [lmap register $registers {
        expr {[lindex $register 3] ne [$first getName] ? $register : [continue]}
    }]
    if {![llength $others]} { return [list $first $first] }
    lassign [spares_nearest $others $x $y] nearest distance
    if {$distance > double($reach) ** 2} { return [list $first $first] }
    return [list $first [[$block findBTerm [lindex $nearest 3]] getNet]]
}

# Create one group: its cells, their tie cells and the flops' clock
# The gates' inputs share tie cells, a few loads each. Each flop has a tie cell of its own on D, SI
# and SE, so that a change can take one flop's pins off it and join the flop to a scan chain.
proc spares_create_group {block group clock_nets} {
    global spare_prefix spare_cells spare_tie spare_tie_loads
    set db [ord::get_db]
    set gates {}
    set flops {}
    foreach {master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_.*$} $master_name ""]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_${kind}_$index]
            if {[$inst findITerm CLK] ne "NULL"} { lappend flops $inst } else { lappend gates $inst }
        }
    }
    set tie_master [$db findMaster $spare_tie]
    if {$tie_master eq "NULL"} { error "spares: no cell $spare_tie" }

    # Tie the gates' inputs
    set inputs {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        lappend ties [spares_tie $block $tie_master ${spare_prefix}${group}_tie_[llength $ties] \
            [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]]]
    }

    # Tie each flop's data and scan pins, and clock it
    foreach inst $flops {
        lappend ties [spares_tie $block $tie_master ${spare_prefix}${group}_tie_[llength $ties] \
            [lmap pin {D SI SE} { $inst findITerm $pin }]]
        [$inst findITerm CLK] connect [lindex $clock_nets [expr {[lsearch -exact $flops $inst] % [llength $clock_nets]}]]
    }

    # Keep the gates and tie cells as they are
    # A flop must stay free of dont_touch, because the tree builder connects its clock pin (ODB-0370).
    foreach inst [concat $gates $ties] { $inst setDoNotTouch 1 }
    return [concat $gates $flops $ties]
}

# Create a tie cell that holds the given input pins
# The net takes a name of its own, since a Verilog netlist cannot hold a wire and a cell of one name.
proc spares_tie {block master name iterms} {
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    foreach iterm $iterms { $iterm connect $net }
    $net setDoNotTouch 1
    return $tie
}

# Lay a group's cells out in rows around its site
proc spares_lay_out {block insts x y rows} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set row_width [expr {$total / $rows}]
    set cursor 0
    set line 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$cursor > 0 && $cursor + $width > $row_width} {
            set cursor 0
            incr line
        }
        $inst setLocation [expr {$x - $row_width / 2 + $cursor}] [expr {$y + ($line - $rows / 2) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
}

# Legalize the spares alone, then fix them
# Every other placed cell is held while the legalizer runs, so the spares take the free sites nearest
# their own and the placed logic keeps its places. Hard blockages keep them out of the keep-out boxes,
# grown by margin, because a spare fixed there could not be moved out later.
proc spares_legalize {block spares keepouts margin} {
    set own {}
    foreach inst $spares { dict set own $inst 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $own $inst]} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    set blockages [lmap box $keepouts {
        lassign $box x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Fix the spares, so that no later legalization or repair moves them
    foreach inst $spares { $inst setPlacementStatus FIRM }
}

# Return the centre of each spare group, the mean of its cells' centres, by group number
proc spares_centres {block prefix} {
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp "^[string map {. \\.} $prefix](\[0-9\]+)_" [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {![dict exists $sums $group]} { dict set sums $group {0.0 0.0 0} }
        lassign [dict get $sums $group] sum_x sum_y count
        dict set sums $group [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [incr count]]
    }
    set centres {}
    foreach group [lsort -integer [dict keys $sums]] {
        lassign [dict get $sums $group] sum_x sum_y count
        dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centres
}

# Add the spare groups to a placed level
# keepouts are boxes in um that no spare may enter (the top's channels).
proc spares_insert {keepouts} {
    global spare_prefix spare_pitch spare_site_reach spare_min_cells spare_rows spare_keepout_margin
    set block [ord::get_db_block]
    set ::spares_dbu [$block getDbUnitsPerMicron]
    set dbu $::spares_dbu
    set boxes [lmap box $keepouts { lmap value $box { expr {round($value * $dbu)} } }]
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} { error "spares: [$inst getName] already carries the prefix $spare_prefix" }
    }

    # Find the sites and the registers that give each site its clock
    set cells [spares_logic_cells $block $boxes]
    set sites [spares_find_sites $cells [expr {$spare_pitch * $dbu}] [expr {$spare_site_reach * $dbu}] $spare_min_cells]
    set registers {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root $clock]
        if {$root eq ""} { error "spares: [$inst getName] has no clock from a port" }
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $inst $root]
    }

    # Create and lay out each group
    set spares {}
    set domains {}
    set group 0
    foreach site $sites {
        lassign $site x y
        set clock_nets [spares_flop_clocks $block $registers $x $y [expr {$spare_site_reach * $dbu}]]
        set insts [spares_create_group $block $group $clock_nets]
        spares_lay_out $block $insts $x $y $spare_rows
        lappend spares {*}$insts
        foreach net $clock_nets { dict incr domains [$net getName] }
        incr group
    }
    spares_legalize $block $spares $boxes [expr {round($spare_keepout_margin * $dbu)}]

    # Report the groups, their area and the farthest logic cell from a group's centre
    set centres [dict values [spares_centres $block $spare_prefix]]
    set area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set farthest 0.0
    foreach cell $cells { set farthest [expr {max($farthest, [lindex [spares_nearest $centres {*}$cell] 1])}] }
    puts [format "spares: %d groups of %d cells, %.1f um2, clocks %s; every logic cell within %.1f um of a group's centre" \
        $group [llength $spares] $area $domains [expr {sqrt($farthest) / $dbu}]]
}
