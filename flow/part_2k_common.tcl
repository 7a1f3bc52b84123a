# PROCEDURES OF THE 2,048-FLOW PART
# Sourced after flow/common.tcl, whose macro check holds the 1,024-flow
# part's twelve macros.

# MACRO PAIRS
# Each pair faces across its strip: way 0 (the low queue word) on top, way 1
# below. Bank 0 keeps the 1,024-flow part's names.
proc macro_pairs {} {
  set pairs [dict create]
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[regexp {^u_slice(\d)[./]u_(bank1_)?way(\d)[./]u_macro$} $name -> slice bank1 way]} {
      set pair slice${slice}_bank[expr {$bank1 eq "" ? 0 : 1}]
      dict set pairs $pair [expr {$way == 0 ? "top" : "bottom"}] $inst
    } elseif {[regexp {^u_export_queue[./]u_queue_(low|high)[./]u_macro$} $name -> word]} {
      dict set pairs queue [expr {$word eq "low" ? "top" : "bottom"}] $inst
    } else {
      error "macro $name belongs to no pair"
    }
  }
  return $pairs
}

# The west and east edges of a column's macros, in um.
proc column_edges {column} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pairs [macro_pairs]
  set edges {}
  dict with ::macro_columns $column {
    foreach pair [concat $south $north] {
      foreach inst [dict values [dict get $pairs $pair]] {
        set box [$inst getBBox]
        lappend edges [$box xMin] [$box xMax]
      }
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$edges] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$edges] / double($dbu)}]]
}

# MACRO CHECK
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      stage_fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      stage_fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        stage_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] / 2 != $::macro_count} {
    stage_fail "found [expr {[llength $boxes] / 2}] macros, expected $::macro_count"
  }
}
