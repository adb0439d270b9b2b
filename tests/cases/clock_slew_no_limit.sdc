# ------------------------------------------------------------------------------
# clock_slew_no_limit.sdc
# Clock of the test tree without a clock-path slew limit
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

set_input_delay  100 -clock clk [get_ports {enable data_in}]
set_output_delay 100 -clock clk [get_ports data_out]
set_load 4 [get_ports data_out]
