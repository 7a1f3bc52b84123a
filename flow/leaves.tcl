# LEAVES: SMALLER CLUSTER DRIVERS WHERE THE TREE'S SLEW ALLOWS
# The first stage on the routed layout, before the gates and the trim,
# timed on the eco stage's extraction. The tree builder drives each cluster
# of core_clk registers with one of the two smallest inverters
# (clock_leaf_cells), and chose the larger for more than half of them on its
# own estimates. The larger inverter takes about twice the internal energy of
# the smaller, and loads the net above it with twice the input capacitance,
# on every enabled edge. Every cluster driver of the larger size takes the
# smaller, and takes its own cell back where its output slew at the slow
# corner would pass the tree's slew target (clock_tree_slew) or its registers
# would come later by more than leaf_delay_limit, since the trim after this
# stage balances branches but not the clusters within one. The registers'
# clock pin power does not depend on the slew over this range (its tables
# are flat from 0.02 to 0.33 ns), so the slower edge costs no power there.
source [file join [file dirname [info script]] routed.tcl]

routed_session eco leaves
set block [ord::get_db_block]
set db [ord::get_db]
set small [$db findMaster [lindex $clock_leaf_cells 0]]

# Late arrival and slew at an output pin at the slow scene.
proc leaf_timing {pin} {
  set_mode func
  return [list [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max]]
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_* $name] || [[$inst getMaster] getName] ni [lrange $clock_leaf_cells 1 end]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins $name/A] clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    continue
  }
  lappend candidates [list $inst [$inst getMaster] {*}[leaf_timing $name/Y]]
}
puts "leaves: [llength $candidates] core_clk cluster drivers of [lrange $clock_leaf_cells 1 end]"
if {[llength $candidates] == 0} {
  stage_fail "leaves: no cluster driver to consider"
}

set before [routed_snapshot]
routed_begin_edits
foreach item $candidates {
  [lindex $item 0] swapMaster $small
}
set kept $candidates
for {set round 1} {$round <= 10} {incr round} {
  set back {}
  set stay {}
  foreach item $kept {
    lassign $item inst master arrival slew
    lassign [leaf_timing [$inst getName]/Y] new_arrival new_slew
    if {$new_slew > $clock_tree_slew || $new_arrival - $arrival > $leaf_delay_limit} {
      lappend back $item
    } else {
      lappend stay $item
    }
  }
  puts "leaves: round $round, [llength $back] of [llength $kept] drivers take their own cell back"
  if {[llength $back] == 0} {
    break
  }
  foreach item $back {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
  set kept $stay
}
if {[llength $back] > 0} {
  stage_fail "leaves: drivers still over the slew target or the delay limit after ten rounds"
}
set delays [lmap item $kept {
  lassign $item inst master arrival slew
  expr {[lindex [leaf_timing [$inst getName]/Y] 0] - $arrival}
}]
set slews [lmap item $kept {lindex [leaf_timing [[lindex $item 0] getName]/Y] 1}]
if {[llength $kept] > 0} {
  puts [format "leaves: %d drivers take %s; their registers come %.3f to %.3f ns later, slew at most %.3f ns at slow" \
    [llength $kept] [$small getName] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
}
routed_report "leaves after the swaps"
routed_finish $before {} leaves
