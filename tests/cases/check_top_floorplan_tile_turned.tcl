# Tile turned away from the hub

# Read the placed top and turn the north-west tile by 180 degrees in its own slot, which puts its pin
# corner at the die's north-west corner. check_top_floorplan must refuse the result.
source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(CASE_DEF)

# Find the tile nearest the north-west corner and turn it
set block [ord::get_db_block]
set die [$block getDieArea]
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_tile} continue
    set box [$inst getBBox]
    set distance [expr {[$box xMin] - [$die xMin] + [$die yMax] - [$box yMax]}]
    if {$turned eq "" || $distance < $nearest} { set turned $inst; set nearest $distance }
}
set box [$turned getBBox]
set x [$box xMin]
set y [$box yMin]
$turned setPlacementStatus PLACED
$turned setOrient [dict get {R0 R180 R180 R0 MX MY MY MX} [$turned getOrient]]
$turned setLocation $x $y
$turned setPlacementStatus FIRM
puts "case: [$turned getName] turned to [$turned getOrient] at [$turned getLocation]"
write_def $::env(CASE_OUT)
