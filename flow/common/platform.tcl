# Platform views and corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Read the Liberty of each corner
define_corners {*}$::flow_corners
foreach corner $::flow_corners {
    set kit_corner [dict get {ss SS ff FF tt TT} $corner]
    foreach vt $::flow_vt_list {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}_${kit_corner}_nldm_$date
        }
    }
}

# Bar the cells that synthesis bars, but the scan flops
set_dont_use $::flow_dont_use
