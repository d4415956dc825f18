# clocks
# The core period is 1066.7 ps (937.5 MHz). A speed grade sets its own in CORE_PERIOD, the fast grade 914.2 ps.
set core_period 1066.7
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
set mgmt_period 8000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Outside test the tester holds scan_en and scan_mode low.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low as well, so the reset synchronizers and the chains' outputs are in use
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] horcajo_em_common.sdc]

# asynchronous resets
# Both resets are asserted without a clock and released through a reset synchronizer, so they are bounded to one
# period of their own clock and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# management reset, as above
set_max_delay -ignore_clock_latency -from [get_ports mgmt_rst_n] $mgmt_period
set_false_path -hold -from [get_ports mgmt_rst_n]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# key interface
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core_edge -max 430 $key_inputs
set_input_delay {*}$core_edge -min 0 $key_inputs

# learn interface
set learn_inputs [get_ports {learn_valid learn_op learn_key[*] learn_ptr[*]}]
set_input_delay {*}$core_edge -max 480 $learn_inputs
set_input_delay {*}$core_edge -min 0 $learn_inputs
set_output_delay {*}$core_edge -max 530 [get_ports learn_ready]
set_output_delay {*}$core_edge -min 0 [get_ports learn_ready]

# result interface
set result_outputs [get_ports {result_valid result_hit result_ptr[*]}]
set_output_delay {*}$core_edge -max 530 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# ring interface
set ring_inputs [get_ports {ring_in_* ring_node_id[*]}]
set_input_delay {*}$mgmt_edge -max 3600 $ring_inputs
set_input_delay {*}$mgmt_edge -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$mgmt_edge -max 3600 $ring_outputs
set_output_delay {*}$mgmt_edge -min 0 $ring_outputs

# test interface, chain 7 on the management clock
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 430 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$mgmt_edge -max 430 [get_ports {scan_in[7]}]
set_input_delay {*}$mgmt_edge -min 0 [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 530 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$mgmt_edge -max 530 [get_ports {scan_out[7]}]
set_output_delay {*}$mgmt_edge -min 0 [get_ports {scan_out[7]}]
