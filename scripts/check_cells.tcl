# Cell mix and utilization check

set settings $::env(CHECK_SETTINGS)
set def_file $::env(CHECK_DEF)
foreach file $settings { source $file }
set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Read the layout with every flavour's cells
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL no design in $def_file"; exit 1 }
puts "check: $def_file against $settings"

# Count the logic cells by flavour, leaving out fillers, decaps and taps
set logic 0
set flavours {}
set cell_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { verdict 0 "cell $name is of no known flavour"; continue }
    incr logic
    dict incr flavours $flavour
}
if {$logic == 0} { puts "FAIL no logic cell in $def_file"; exit 1 }

# Hold the SLVT share to its limit
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {double($slvt) / $logic}]
verdict [expr {$share <= $check_slvt_share_max}] [format "SLVT %d of %d logic cells, %.1f%% (at most %.0f%%); by flavour: %s" \
    $slvt $logic [expr {100 * $share}] [expr {100 * $check_slvt_share_max}] $flavours]

# Hold the utilization of the core, cells and taps without fill, to its window
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
lassign $check_utilization_window low high
verdict [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% against the planned %.0f%% (%.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $check_utilization_target}] [expr {100 * $low}] [expr {100 * $high}]]

puts "check: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
