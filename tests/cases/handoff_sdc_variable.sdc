
# Scan inputs
set shift_budget [expr {10000 / 2}]
set_input_delay $shift_budget -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_in*}]
