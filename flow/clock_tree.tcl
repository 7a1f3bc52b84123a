source [file join [file dirname [info script]] common.tcl]

set split_clocks [expr {[info exists clock_structure] && $clock_structure eq "split"}]
if {$split_clocks} {
  source [file join [file dirname [info script]] clock_split.tcl]
  # The port budgets name the port registers' clock pins, which the ideal
  # clocks reach at 0 until the tree is built, so they are read once.
  set ::clock_tree_built 1
}
load_timed_stage spare_cells
set_routing_layers -signal $signal_layers
tool_session_settings
if {$split_clocks} {
  foreach name $clock_gate_copies {
    split_clone_gate_by_column $name
  }
}

# GATES AT THE ROOT
# Each clock gate moves beside the source of its clock (the clock pin or the
# root mux), so that the branch below it carries its own distribution and the
# part of the tree that runs in idle reaches only the gates and the free
# sinks. Legalization puts the gates into the nearest free sites.
set block [ord::get_db_block]
set core [$block getCoreArea]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    lassign [[lindex $ports 0] getFirstPinLocation] found x y
  } else {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend gates $inst
}
puts "[llength $gates] clock gates moved to the sources of their clocks"
detailed_placement

# The tree builder would move the gates back towards their registers.
foreach inst $gates {
  $inst setPlacementStatus FIRM
}
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

if {$split_clocks} {
  source [file join [file dirname [info script]] clock_split_build.tcl]
} else {
  # CLOCK PLAN
  # A grade that clocks the macros early against the registers that capture
  # their reads gives each macro clock pin, by its name, that much negative
  # latency, which the builder builds as skew and then takes off again.
  set plan_options {}
  if {[info exists macro_clock_advance] && [dict size $macro_clock_advance] > 0} {
    set planned 0
    foreach inst [macro_instances] {
      dict for {name advance} $macro_clock_advance {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {[llength $pin] > 0} {
          set_clock_latency [expr {-$advance}] $pin
          incr planned
        }
      }
    }
    puts "clock plan: $planned macro clock pins planned early: $macro_clock_advance"
    set plan_options [tool_flag LAYOUT_CTS_PLANNED_SKEW_OPTION]
    if {$planned == 0 || [llength $plan_options] == 0} {
      stage_fail "clock plan: $planned macro clock pins, tree option '$plan_options'"
    }
  }

  # TREE
  # Every clock gate, root mux and macro clock pin hangs on the tree that the
  # builder balances, so gated branches and the macros meet the free registers.
  clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels {*}[tool_option LAYOUT_CTS_SKEW_OPTION $clock_skew_limit] {*}$plan_options
  report_cts

  # Port budgets count from the mean arrival at the port registers, which only
  # the built tree gives, so the constraints are read again.
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew -digits 3
  report_stage_timing clock_tree_built
}

# REPAIR
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies full
report_clock_skew -digits 3
report_stage_timing clock_tree
report_worst_slack -min -digits 3
report_design_area
finish_stage clock_tree
