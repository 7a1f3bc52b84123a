source [file join [file dirname [info script]] common.tcl]

load_stage power_grid
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies shapes
report_stage_timing global_place
finish_stage global_place
