# Tile clock tree

source flow/mac_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage.tcl
set out_dir $::env(STAGE_OUT)
stage_open $::env(STAGE_IN) $flow_sdc

# Value the clock wires as M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um against 19 on M5, which would overbuild the tree.
set_wire_rc -clock -layer M5

# Build the tree within its skew and slew bounds
# The skew bound keeps the builder from trading skew for slack, which the top cannot see in the views.
source $::env(PNR_HOOKS)
hook_clock_tree $cts_buffers $cts_root_buffer $cts_max_skew $cts_max_slew

# Drive the tree's root from a buffer beside the clock pin
# The timing view lumps the pin's net into one pin capacitance. With the root 59 um from the pin that
# was 8.5 fF, part of which flat timing sees behind the net's resistance, so the top's clock driver
# read up to 1.8 ps slower on the view than flat. Beside the pin the net is a stub, and the buffer
# delays every register of the tree alike.
set block [ord::get_db_block]
set clock_port [$block findBTerm $cts_clock_port]
set clock_net [$clock_port getNet]
set loads [lmap iterm [$clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
if {[llength $loads] != 1} { error "cts: $cts_clock_port drives [llength $loads] pins, not the tree's root alone" }
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_pin_$cts_clock_port]
set pin_net [odb::dbNet_create $block clknet_pin_$cts_clock_port]
$pin_net setSigType CLOCK
set root_input [lindex $loads 0]
$root_input disconnect
$root_input connect $pin_net
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $pin_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$pin_buffer getMaster] getWidth] / 2}]
set buffer_y [expr {max([$core yMin], min([$core yMax] - [[$pin_buffer getMaster] getHeight], [$pin_box yMin]))}]
$pin_buffer setLocation $buffer_x $buffer_y
$pin_buffer setPlacementStatus PLACED
$pin_buffer setSourceType TIMING
detailed_placement
puts "cts: [$pin_buffer getName] beside $cts_clock_port drives [[$root_input getInst] getName]"

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
stage_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS and hold at both corners
# The hold margin covers flat timing at the top, which reads hold inside the tile 4 to 6 ps worse.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# Report the tree and the scan enable's buffers
estimate_parasitics -placement
file mkdir $out_dir
report_clock_skew > $out_dir/clock_skew.txt
report_clock_skew -hold >> $out_dir/clock_skew.txt
lassign [stage_fanout_tree $scan_enable $out_dir/scan_enable_tree.txt] depth widest
if {$widest > $cts_enable_fanout} { error "cts: a net of $scan_enable drives $widest loads, over $cts_enable_fanout" }

# Save
global_connect
stage_save $out_dir
stage_report $out_dir cts
stage_check $out_dir
