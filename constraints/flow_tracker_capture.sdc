# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# TEST PINS
# The root muxes pass core_clk to the export and ring domains, so every path between domains is timed
# here on one clock, and the reset synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# The macros take their functional ports.
set_case_analysis 0 [get_ports mbist_mode]

# PORTS
set core_port_clock core_clk
set export_port_clock core_clk
set ring_port_clock core_clk
source constraints/flow_tracker_ports.sdc

# SCAN PORTS
# scan_en is timed in this mode alone, with the scan inputs' budget. It stays high from the first
# shift edge to the last, then falls for the capture edge and rises after it, so each change must
# reach every scan flop's enable within one cycle of the test clock and none of them within the
# hold time of the edge that it follows.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 18.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
