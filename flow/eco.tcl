source [file join [file dirname [info script]] common.tcl]

load_stage detail_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
tool_session_settings
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# STATE
# Markers that the router left, and slack on extracted wires at both corners.
set report [open [stage_file detail_route drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
# The timer takes extracted parasitics only from a SPEF file.
file mkdir [file join $layout_dir eco]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file eco before.spef]
read_spef [stage_file eco before.spef]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "before ECO: %d route markers, worst setup %.3f ns, worst hold %.3f ns" $markers $setup $hold]

# The routed database goes on unchanged when nothing is to be fixed. It is
# copied, since extraction has dropped the router's patches in this session.
if {$markers == 0 && $setup >= 0 && $hold >= 0} {
  puts "ECO not needed"
  foreach extension {odb def v} {
    file copy -force [stage_file detail_route $extension] [stage_file eco $extension]
  }
  exit
}

# REPAIR
# Only cells that the repair adds, resizes or moves get their nets routed
# again; every other wire stays.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO reroutes [dict size $touched] nets"
global_route -end_incremental

detailed_route -output_drc [stage_file eco drc.rpt] \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
filler_placement [concat $decap_cells $filler_cells]
global_connect
set violations [detailed_route_num_drvs]
puts "ROUTE VIOLATIONS $violations"
if {$violations > 0} {
  stage_fail "$violations route markers after the ECO"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  stage_fail "$antenna_violations antenna violations after the ECO"
}

check_macros
check_supplies full
finish_stage eco
