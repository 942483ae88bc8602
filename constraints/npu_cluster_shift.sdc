# Cluster top, scan shift mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories with a typical view only
# The SRAM macros have no slow or fast Liberty, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Test controls
# Shift holds scan_en and test_mode at 1 for the whole mode, which selects the scan input of every
# flop, opens every clock gate and hands each reset synchronizer's output to its raw pin.
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 1 $test_inputs

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester spends 3 ns on each side of a shift edge, at every port of both domains.
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set core_inputs [get_ports {dma_ld_valid dma_ld_data* dma_ld_last dma_st_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dma_ld_ready dma_st_valid dma_st_data* dma_st_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[8]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$core_outside -max 3000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$apb_outside -max 3000 $test_inputs -add_delay
set_input_delay {*}$apb_outside -min 0 $test_inputs -add_delay

# Resets
# The resets stay asynchronous in shift. Through the synchronizer bypass of test mode the raw pin
# reaches the registers' reset logic, and one core_clk period from the pin bounds that as in the
# functional mode. Hold is not checked because a reset never changes during shift.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Every chain stays in one domain, so only the functional crossings into the synchronizers and the
# held descriptor and status words join the two clocks. They keep the functional bound of one
# core_clk period without the clock trees' latency, and no hold check, because the clocks are
# asynchronous.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
