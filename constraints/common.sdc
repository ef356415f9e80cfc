# clock
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so its delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which the
# sign-off tool's sdc.tcl measures. Sign-off sources that file before this
# one, and the flow passes its path in SIGNOFF_SDC.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC)
}
set outside [at_mean_arrival core_clk]

# weights
set weight_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast wgt_tuser[*]}]
set_input_delay {*}$outside -max 500 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 500 [get_ports wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports wgt_tready]

# outlier records
set record_inputs [get_ports {olr_tdata[*] olr_tvalid olr_tlast olr_tuser[*]}]
set_input_delay {*}$outside -max 500 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 500 [get_ports olr_tready]
set_output_delay {*}$outside -min 0 [get_ports olr_tready]

# activations and configuration
set activation_inputs [get_ports {act_tdata[*] act_tvalid act_tlast act_tuser[*]}]
set_input_delay {*}$outside -max 625 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 625 [get_ports act_tready]
set_output_delay {*}$outside -min 0 [get_ports act_tready]

# results
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser[*]}]
set_output_delay {*}$outside -max 625 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 625 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]

# reset and test
set test_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 625 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
