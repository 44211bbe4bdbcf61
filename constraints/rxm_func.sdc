set core_period 1066.6
set reg_period 4000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 90 [all_clocks]
set_max_transition 150 [current_design]

# scan and test logic stay off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test_mode only forces clock gates on and SRAM enables off, both of which the shift mode covers
set_case_analysis 0 [get_ports test_mode]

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

# mac stream
set mac_inputs [get_ports {mac_tvalid mac_tlast mac_tuser mac_tdata* mac_tkeep*}]
set_input_delay {*}$core_clock -max 427 $mac_inputs
set_input_delay {*}$core_clock -min 0 $mac_inputs

# host write port
set host_inputs [get_ports {host_awready host_wready host_bvalid host_bresp*}]
set host_outputs [get_ports {host_awvalid host_awaddr* host_awlen* host_wvalid host_wdata* host_wstrb* host_wlast host_bready}]
set_input_delay {*}$core_clock -max 693 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 693 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# command and event ports
set north_inputs [get_ports {cmd_valid cmd_data* evt_ready}]
set north_outputs [get_ports {cmd_ready evt_valid evt_data*}]
set_input_delay {*}$core_clock -max 533 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 533 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 2000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# scan ports keep 40% of their chain's period, the share that the shift budget gives them
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 427 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 427 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[7]}]

# scan enable and test mode
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 427 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

# clock crossings
# The two clocks are asynchronous. The register bridge passes its request and acknowledge
# through two-flop synchronisers and holds address and data stable for the handshake, so
# every path between the clocks is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# raw resets
# Each raw reset is asynchronous to every clock and enters only its reset synchroniser. The
# input delay of zero gives its paths a start, and the bound of one period of the clock that
# it resets replaces the setup check, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
