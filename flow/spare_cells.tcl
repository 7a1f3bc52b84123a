source [file join [file dirname [info script]] common.tcl]

load_stage detail_place
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

# ROW SEGMENTS
# A group goes into one row segment, so only segments that hold it count.
set group_width 0
foreach {role master} $spare_cells {
  incr group_width [[$db findMaster $master] getWidth]
}
foreach tie $spare_ties {
  incr group_width [[$db findMaster [lindex $tie 0]] getWidth]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $group_width} {
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc nearest_spot {x y} {
  set best {}
  set best_distance Inf
  set half [expr {$::group_width / 2}]
  foreach segment $::segments {
    lassign $segment x0 y0 x1 y1
    set spot_x [expr {min(max($x, $x0 + $half), $x1 - $half)}]
    set spot_y [expr {($y0 + $y1) / 2}]
    set distance [expr {hypot($spot_x - $x, $spot_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$spot_x - $half}] $y0 $spot_x $spot_y]
    }
  }
  return $best
}

# SPOTS
# Groups start on a square grid and are added where a sample point of the
# core is still farther than the reach from every group. The reach is kept
# under the limit, since legalization moves the cells a little.
set reach [expr {$spare_reach * $dbu}]
set pitch [expr {$spare_pitch * $dbu}]
set step [expr {$spare_sample_step * $dbu}]
set spots {}
for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {incr y $pitch} {
  for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {incr x $pitch} {
    lappend spots [nearest_spot $x $y]
  }
}

set points {}
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
  for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {incr x $step} {
    lappend points $x $y
  }
}
proc nearest_distance {x y spots} {
  set best Inf
  foreach spot $spots {
    set best [expr {min($best, hypot([lindex $spot 2] - $x, [lindex $spot 3] - $y))}]
  }
  return $best
}
set distances [lmap {x y} $points {nearest_distance $x $y $spots}]
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} {
    break
  }
  set index [lsearch -exact -real $distances $worst]
  lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x y
  set spot [nearest_spot $x $y]
  lappend spots $spot
  set distances [lmap {x y} $points distance $distances {
    expr {min($distance, hypot([lindex $spot 2] - $x, [lindex $spot 3] - $y))}
  }]
}
puts [format "%d spare groups, farthest sample point %.1f um from a group" [llength $spots] [expr {$worst / double($dbu)}]]

# GROUPS
# Inputs are tied through tie cells of at most the fanout limit each. The
# flop hangs on a gated branch, so that the tree reaches it and a patch can
# use it, and stays free of dont_touch, which would stop the tree builder.
set spare_clock [[[$block findInst $spare_clock_gate] findITerm GCLK] getNet]
proc new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set group 0
foreach spot $spots {
  lassign $spot x y
  set inputs {}
  set members {}
  foreach {role master} $spare_cells {
    set inst [new_inst $master "${spare_prefix}_${group}_$role" $x $y]
    incr x [[$inst getMaster] getWidth]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        $iterm connect $spare_clock
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_index 0
  foreach tie $spare_ties {
    lassign $tie master pin pattern
    set tie_inst [new_inst $master "${spare_prefix}_${group}_tie_$tie_index" $x $y]
    incr x [[$tie_inst getMaster] getWidth]
    set net [odb::dbNet_create $block "${spare_prefix}_${group}_tied_$tie_index"]
    [$tie_inst findITerm $pin] connect $net
    set loads 0
    foreach iterm $inputs {
      if {[$iterm getNet] eq "NULL" && [string match $pattern [[$iterm getMTerm] getName]] && $loads < $spare_tie_fanout} {
        $iterm connect $net
        incr loads
      }
    }
    $net setDoNotTouch 1
    $tie_inst setDoNotTouch 1
    incr tie_index
  }
  foreach iterm $inputs {
    if {[$iterm getNet] eq "NULL"} {
      stage_fail "spare pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
    }
  }
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}

global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies full
report_stage_timing spare_cells
report_design_area
finish_stage spare_cells
