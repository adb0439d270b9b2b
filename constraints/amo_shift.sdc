# ------------------------------------------------------------------------------
# amo_shift.sdc
# Scan shift mode constraints of the amo block
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock-path transition of the core clock's period tenth less a margin for the
# extraction's spread (Boehmite-AMO Specification, section 10.6). The tree is
# built to it at SS, and the own clock-slew check reads every tree pin.
set_max_transition -clock_path 100 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM macros have a typical view only, so their own delays carry 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan_en high, so every scan flop takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set fabric_inputs  [get_ports {fab_rx_valid fab_rx_last fab_rx_data[*] fab_rx_par[*] fab_tx_credit}]
set fabric_outputs [get_ports {fab_rx_credit fab_link_up fab_tx_valid fab_tx_last fab_tx_hdr[*]
                               fab_tx_data[*] fab_tx_par[*]}]

set memory_inputs  [get_ports {mem_rd_req_ready mem_rd_valid mem_rd_data[*] mem_rd_tag[*] mem_rd_err
                               mem_wr_ready}]
set memory_outputs [get_ports {mem_rd_req_valid mem_rd_req_addr[*] mem_rd_req_tag[*] mem_rd_ready
                               mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_wr_be[*]}]

set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chain 0 holds the pclk registers, every other chain the clk ones
set scan_width     [llength [get_ports scan_in[*]]]
set apb_chain      0
set scan_inputs    [get_ports scan_en]
set scan_outputs   {}
for {set chain 1} {$chain < $scan_width} {incr chain} {
    lappend scan_inputs  {*}[get_ports scan_in\[$chain\]]
    lappend scan_outputs {*}[get_ports scan_out\[$chain\]]
}
set apb_scan_input  [get_ports scan_in\[$apb_chain\]]
set apb_scan_output [get_ports scan_out\[$apb_chain\]]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Every port carries half of its clock period
set shift_budget [expr {0.5 * $clk_period}]
set apb_budget   [expr {0.5 * $pclk_period}]

set core_inputs  [concat $fabric_inputs $memory_inputs $scan_inputs]
set core_outputs [concat $fabric_outputs $memory_outputs $scan_outputs]
set_input_delay  {*}$core_clock -max $shift_budget $core_inputs
set_input_delay  {*}$core_clock -min 0             $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0             $core_outputs

set apb_inputs   [concat $apb_inputs $apb_scan_input]
set apb_outputs  [concat $apb_outputs $apb_scan_output]
set_input_delay  {*}$apb_clock  -max $apb_budget   $apb_inputs
set_input_delay  {*}$apb_clock  -min 0             $apb_inputs
set_output_delay {*}$apb_clock  -max $apb_budget   $apb_outputs
set_output_delay {*}$apb_clock  -min 0             $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset inputs take their domain's clock only to count as constrained. Their
# paths are timed by the bounds below.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock  0 [get_ports presetn]

# rst_n is asynchronous and reaches only the first stage of its clk synchronizer,
# so its delay is bounded to one clk period instead of timed against an edge
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any timing of the rst_n edge, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only the first stage of its pclk
# synchronizer, so its delay is bounded to one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# The synchronizer resolves any timing of the presetn edge, so it has no hold check
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# APB bridge crossing
# ------------------------------------------------------------------------------

# The bridge words from pclk are held stable until the synchronized request is
# seen in clk, so they are bounded to one clk period rather than timed to an edge
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two-flop synchronizers and the held words leave no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The read words from clk are held stable until the synchronized acknowledge is
# seen in pclk, so they are bounded to one clk period rather than timed to an edge
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two-flop synchronizers and the held words leave no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
