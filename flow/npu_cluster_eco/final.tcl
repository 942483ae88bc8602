# Final database of the ECO'd top

# Read the spliced layout as sign-off reads it
source flow/common/level.tcl
set out_dir $::env(STAGE_OUT)
set ::clock_tree_built 1
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow_vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $macro_srams { read_lef $lef_dir/$sram.lef }
read_lef $macro_tile_lef
read_def $out_dir/$flow_design.def
stage_read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Save, with the hand-off netlist free of taps and fillers
set final_fillers [concat {*}[lmap vt $flow_vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
write_db $out_dir/$flow_design.odb
write_verilog -remove_cells [concat [list $floorplan_tap] $final_fillers] $out_dir/$flow_design.v

# Time on extracted wires
level_extract $out_dir final
