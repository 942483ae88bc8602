# Multiplier tile, scan shift mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
# Shift holds scan_en and test_mode at 1 for the whole mode, which selects the scan inputs of every
# flop and opens every clock gate.
set_case_analysis 1 $test_inputs

# Port drivers and loads
# As in the functional mode: a repeater of the top on each input, about 10 fF on each output.
set data_inputs [get_ports {core_rst_n scan_in* act_* wt_*}]
set data_outputs [get_ports {psum_* scan_out*}]
if {![info exists ::tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n scan_en test_mode scan_in* act_* wt_*}]
}
set_load 10 $data_outputs

# Port budgets
# The top's scan wiring runs through its own chains and its west pins, so half of the 10 ns shift
# period goes to it on each side.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
