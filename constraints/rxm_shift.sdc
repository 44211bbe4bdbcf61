set shift_period 10000

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 90 [all_clocks]
set_max_transition 150 [current_design]

# shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the clock gates open and the SRAM enables off while shifting
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, which takes twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram*/fakeram*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# ports on the core clock, chains 0 to 6 among them
set core_inputs [get_ports {mac_* host_awready host_wready host_bvalid host_bresp* cmd_valid cmd_data* evt_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_outputs [get_ports {host_awvalid host_awaddr* host_awlen* host_wvalid host_wdata* host_wstrb* host_wlast
  host_bready cmd_ready evt_valid evt_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ports on the register clock, chain 7 among them
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$reg_clock -max 4000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# clock crossings
# The two clocks stay asynchronous while shifting. No chain crosses between them, and the
# functional crossings keep the same synchronisers, so every path between the clocks is
# bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# raw resets
# Each raw reset is asynchronous to every clock and enters only its reset synchroniser. The
# input delay of zero gives its paths a start, and the bound of one shift period replaces
# the setup check, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
