# Synthesis of one level

foreach {name value} $argv { set $name $value }
foreach name {top rtl sdc netlist stages report_dir} {
    if {![info exists $name]} { error "synth.tcl: give the words $name VALUE" }
}
if {![info exists threads]} { set threads 4 }
if {![info exists parameters]} { set parameters {} }
if {![info exists macro_libs]} { set macro_libs {} }
if {![info exists blackboxes]} { set blackboxes {} }
if {![info exists allow]} { set allow {} }
if {![info exists path_names]} { set path_names 0 }

# Read the SS libraries, LVT first for the time unit
set vt_list {L R}
if {[info exists slvt] && $slvt} { lappend vt_list SL }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_$date
    }
}

# Read the macros' timing views after the cells, which set the time unit
foreach file $macro_libs { read_liberty $file }

# Read the cell views for pin access and wires
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Bar cells with poor pin access, scan and gate cells, and DFFHQx4
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to DFFHQN for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL*}

# Free the barred cells that a level needs, such as the flop with clear of its reset synchronizers
if {[llength $allow]} { unset_dont_use $allow }

# Read the design
set rtl_options {}
foreach {name value} $parameters { lappend rtl_options -parameter $name=$value }
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options {*}$rtl

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Group the cells by module, so that every cell's name begins with its module's path
if {$path_names} { set_keep_hierarchy -all -across }

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $stages

# Report and write
file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 10 -group_path_count 10 > $report_dir/checks.txt
write_netlist {*}[expr {$path_names ? {-flat -paths} : {}}] $netlist
