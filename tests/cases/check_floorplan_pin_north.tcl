# Placed tile with one pin on the north edge

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# Move act_valid to the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name act_valid -layer M5 -force_to_die_boundary \
    -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
write_def $::env(CASE_OUT)
