# ------------------------------------------------------------------------------
# views_missing_port.sdc
# Written SDC with a port the netlist lacks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {data_in}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {data_valid}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {data_out}]
set_load -pin_load 4.0000 [get_ports {data_out}]
