# Multiplier tile, functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # Sign-off holds scan_en and test_mode at 0, as in functional use. The flow leaves them free,
    # so that the shift paths get their hold repair at the functional clock.
    set_case_analysis 0 $test_inputs
}

# Port drivers and loads
# The top drives every tile input through a repeater and loads each output with about 50 um of wire
# (0.17 fF/um) and the input of its first repeater.
set data_inputs [get_ports {core_rst_n test_mode scan_en scan_in* act_* wt_*}]
set data_outputs [get_ports {psum_* scan_out*}]
if {![info exists ::tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
}
set_load 10 $data_outputs

# Port budgets
# The top launches every tile input from a hub register and captures every tile output in one. Its
# share is the hub register's clock-to-output or setup (about 60 ps at SS) and up to 150 um of buffered
# wire from the hub to the farthest pin (about 250 ps), so 600 ps goes to the top. The tile keeps
# 313 ps after uncertainty, enough for its pin registers. The minimum delays are the fastest hub
# register at FF with no wire on inputs, and no wire at all on outputs.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
