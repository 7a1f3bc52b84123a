# CLOCKS
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name exp_clk -period 10.0 [get_ports exp_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks exp_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# The export root mux passes core_clk, so the self-test controller and both ports of the queue
# macros run on one clock at the functional rate. exp_clk stops at the mux.
set_case_analysis 1 [get_ports mbist_mode]
# The ring root mux passes ring_clk, so the ring keeps working during the test.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# PORTS
set core_port_clock core_clk
set export_port_clock core_clk
set ring_port_clock ring_clk
source constraints/flow_tracker_ports.sdc

# SCAN PORTS
# The chains start and end at flops of any domain. The scan ports get the metadata and annotation
# budgets against core_clk, and a chain end in another domain falls under the crossing bounds below.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# CORE AND RING CROSSINGS
# A ring request and its response cross as handshake levels through synchronizers, and the address
# and data beside them are held until the handshake is acknowledged. One core period is less than
# the two receiving cycles that a handshake level needs through its synchronizer, so the held word
# has settled before it is loaded. Hold is cut because the clocks have no phase relation.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound and reason in the other direction.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
