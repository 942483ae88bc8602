# Final tile with its fillers and every other logic cell removed

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# Remove the cells, which leaves the core half empty
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    if {[string match FILLER* $name] || [incr count] % 2} { odb::dbInst_destroy $inst }
}
write_def $::env(CASE_OUT)
