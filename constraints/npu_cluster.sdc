# Cluster top, functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories with a typical view only
# The SRAM macros have no slow or fast Liberty, so their arcs take 10% each way in place of the 5%
# above, which turns the 218 ps read into 240 ps at the late edge.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # Sign-off holds scan_en and test_mode at 0, as in functional use. The flow leaves them free, so
    # that the shift paths get their hold repair at the functional clock.
    set_case_analysis 0 $test_inputs
}

# Port drivers and loads
if {![info exists ::cluster_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DMA links
# The SoC's DMA side spends 425 ps on each side of a core_clk edge, so the skid buffers capture and
# launch at the pins.
set dma_inputs [get_ports {dma_ld_valid dma_ld_data* dma_ld_last dma_st_ready}]
set dma_outputs [get_ports {dma_ld_ready dma_st_valid dma_st_data* dma_st_last}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 425 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 425 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Chains 0 to 7 run on core_clk and chain 8 on apb_clk. scan_en and test_mode reach registers of both
# clocks, so they carry a delay against each.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 425 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 425 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 425 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 425 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_outside -max 425 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$apb_outside -max 425 $test_inputs -add_delay
set_input_delay {*}$apb_outside -min 0 $test_inputs -add_delay

# Resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
# domain, so their pins have no clock. A bound of one core_clk period from the pin, without the clock
# tree's latency, keeps the assertion prompt at every synchronizer and, in test mode, through the
# synchronizer bypass. Hold is not checked because the release is resynchronized.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# core_clk and apb_clk are asynchronous. Every crossing ends on a two-flop synchronizer, or on held
# descriptor or status data whose capture a synchronized handshake qualifies. One core_clk period
# without the clock trees' latency bounds the skew between the bits of a held word and the delay
# into each synchronizer. Hold is not checked because the capture is not tied to the launch edge.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
