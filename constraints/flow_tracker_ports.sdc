# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl

# METADATA, ANNOTATION AND STATUS
set core_outside [at_mean_arrival $core_port_clock]
set core_inputs [get_ports {meta_valid meta_data[*] annot_ready}]
set core_outputs [get_ports {meta_ready annot_valid annot_data[*] tracker_ready}]
set_input_delay {*}$core_outside -max 4.2 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3.8 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# EXPORT STREAM
set export_outside [at_mean_arrival $export_port_clock]
set export_inputs [get_ports exp_tready]
set export_outputs [get_ports {exp_tvalid exp_tdata[*] exp_tlast}]
set_input_delay {*}$export_outside -max 4.5 $export_inputs
set_input_delay {*}$export_outside -min 0.0 $export_inputs
set_output_delay {*}$export_outside -max 4.5 $export_outputs
set_output_delay {*}$export_outside -min 0.0 $export_outputs

# REGISTER RING
set ring_outside [at_mean_arrival $ring_port_clock]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# The domain resets are asynchronous and reach only their reset synchronizers, where each clears
# both flops. One core period bounds that wire so that it cannot grow across the die, and hold is
# cut because the synchronizer, not the wire, decides the cycle in which a release lands.
set reset_inputs [get_ports {core_rst_n exp_rst_n ring_rst_n}]
set_max_delay 8.474 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
