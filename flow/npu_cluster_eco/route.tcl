# Route of the ECO's nets, every other net held

# Read the edited layout from its DEF
# This session only routes. A database read from the .odb stops the router once nets are made
# special, so the layout comes in from LEF and DEF, and its result is spliced into the DEF.
source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Name the nets to route
set channel [open $::env(ECO_NETS)]
set routed [split [string trim [read $channel]] \n]
close $channel
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "route: $name still has wires" }
}

# Read the patches of the held nets, which the wire walk below does not return
set patches {}
set channel [open $::env(ECO_PATCHES)]
while {[gets $channel line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
}
close $channel

# Hold every other net as special wiring, shape by shape
# The router moves neighbouring wires and clock trunks even when they are fixed or dont_touch, but it
# never touches special wiring, so the held nets keep their routes to the last shape.
set tech [ord::get_db_tech]
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "route: [$net getName] has a via that is not the technology's" }
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: [llength $routed] nets to route, $held nets held as special wiring with $shapes shapes"

# Route the free nets on the flow's layers
set_routing_layers -signal $routing_signal -clock $routing_clock
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
if {$violations} { error "route: $violations violations, see $out_dir/route_drc.rpt" }

# Save the scratch layout, whose NETS section holds the routed nets alone
write_def $out_dir/scratch.def
