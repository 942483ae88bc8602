# Final tile with every third logic cell swapped to SLVT

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# Swap the masters in place, same cell and size
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [incr count] % 3} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
write_def $::env(CASE_OUT)
