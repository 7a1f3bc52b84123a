source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_timed_stage global_route
tool_session_settings
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers
read_guides [stage_file global_route guide]

# ROUTE
detailed_route -output_drc [stage_file detail_route drc.rpt] \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "ROUTE VIOLATIONS $violations"

set antenna_violations [check_antennas]
puts "ANTENNA VIOLATIONS $antenna_violations"
set wiring_faults [check_wiring]
puts "WIRING FAULTS $wiring_faults"

# The database is written with the router's patches and before extraction,
# which drops them. What is left to fix goes to the ECO stage.
check_macros
check_supplies full
finish_stage detail_route
