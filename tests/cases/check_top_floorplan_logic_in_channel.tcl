# Logic cell in a channel

# Read the placed top and move one scan flop into the middle of the channel between the two
# south-west tiles. check_top_floorplan must refuse the result.
source flow/npu_cluster/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $::env(CASE_DEF)

# Find the tile nearest the south-west corner and put a flop just above it
set block [ord::get_db_block]
set die [$block getDieArea]
set corner_tile ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_tile} continue
    set box [$inst getBBox]
    set distance [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]
    if {$corner_tile eq "" || $distance < $nearest} { set corner_tile $inst; set nearest $distance }
}
set box [$corner_tile getBBox]
set moved ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set moved $inst; break }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$moved setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $row_height}]
puts "case: [$moved getName] moved to [$moved getLocation], above [$corner_tile getName]"
write_def $::env(CASE_OUT)
