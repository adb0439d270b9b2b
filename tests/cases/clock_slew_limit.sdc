# ------------------------------------------------------------------------------
# clock_slew_limit.sdc
# Clock and 100 ps clock-path slew limit of the test tree
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_max_transition -clock_path 100 [all_clocks]

set_input_delay  100 -clock clk [get_ports {enable data_in}]
set_output_delay 100 -clock clk [get_ports data_out]
set_load 4 [get_ports data_out]
