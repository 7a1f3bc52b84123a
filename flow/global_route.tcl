source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_timed_stage clock_tree
tool_session_settings
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers

# ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_file global_route congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing global_route_first

# REPAIR
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# A grade may give the setup slack beyond recover_setup_margin back as
# smaller cells, for power and area, before the wires are laid.
if {[info exists recover_power_percent]} {
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
  report_scenes global_route_recovered
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# A grade may allow more rounds where one leaves a net behind. The first
# round repairs as the tool chooses. In the later rounds the repair takes
# diodes alone: on the grade's layout of the new reset rules the first round
# put a diode on scan_en, the route that followed took the net of
# meta_data[128] to a cumulative ratio of 216 against 200 on Metal5, and the
# repair as the tool chooses added nothing for it in two more rounds.
set antenna_rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 1}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
  } else {
    repair_antennas $antenna_diode -diode_only -ratio_margin $antenna_margin
  }
  detailed_placement
  global_route -end_incremental
  set antenna_violations [check_antennas]
  if {$antenna_violations == 0} {
    break
  }
}
if {$antenna_violations > 0} {
  stage_fail "$antenna_violations nets break the antenna rules after repair"
}

# FILL
# The filler placer takes the widest cell that fits first, so every gap of
# four sites or more gets decap and plain filler takes only what is left.
filler_placement [concat $decap_cells $filler_cells]
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
write_guides [stage_file global_route guide]

check_endpoints
check_macros
check_supplies full
report_clock_skew -digits 3
report_stage_timing global_route
report_worst_slack -min -digits 3
report_design_area
finish_stage global_route
