source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set layout_dir $::env(LAYOUT_DIR)
set stage_failures {}

proc stage_file {stage extension} {
  return [file join $::layout_dir $stage $::design_name.$extension]
}

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  lappend ::stage_failures $message
}

# With more than one corner, each reads its own Liberty under its name.
proc read_views {{corners slow}} {
  set_thread_count $::thread_count
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
  }
}

# The layout tool's own commands and options, beyond OpenROAD's, come from
# the environment that its make include sets.
proc tool_session_settings {} {
  if {[info exists ::env(LAYOUT_SESSION)]} {
    uplevel #0 $::env(LAYOUT_SESSION)
  }
}

proc tool_option {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [list $::env($name) $value]
  }
  return {}
}

proc tool_flag {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [list $::env($name)]
  }
  return {}
}

proc load_stage {stage {corners slow}} {
  read_views $corners
  read_db [stage_file $stage odb]
}

# Every warning while the constraints are read fails the stage, since a
# constraint that matches nothing is reported only as a warning.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  # A grade may tighten the functional constraints for the layout's own
  # repairs where another mode binds harder; sign-off reads the mode files.
  if {[info exists ::guard_constraints]} {
    uplevel #0 $::guard_constraints
  }
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      stage_fail "constraints: $line"
    }
  }
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  parasitic_rules
  set_dont_use $::dont_use_cells
}

# The platform's RC script, and with a setting of parasitic_cuts technology
# the technology file's via cuts after it (flow/parasitics.tcl).
proc parasitic_rules {} {
  if {[info exists ::parasitic_cuts] && $::parasitic_cuts eq "technology"} {
    set_parasitic_rules
  } else {
    uplevel #0 [list source $::rc_script]
  }
}

# TIMING SCENES
# With timing_scenes set, the stages from the clock tree on time every mode
# at both corners in one session, each mode from its own constraint file, so
# that a repair for one mode is judged in all of them. The first scene of a
# mode, its slow corner, answers the commands that name none.
proc timing_scenes {} {
  return [expr {[info exists ::timing_scenes] && $::timing_scenes}]
}

proc read_mode_constraints {} {
  foreach mode $::timing_modes {
    utl::teeStringBegin
    read_sdc -mode $mode $::sdc_dir/${::design_name}_$mode.sdc
    foreach line [split [utl::teeStringEnd] "\n"] {
      # Until the scenes are defined the timer warns that a mode is untimed,
      # that the first mode drops what the session had, and that a mode has
      # several scenes; any other warning fails the stage.
      if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-(3373|3451|1556)} $line]} {
        stage_fail "constraints of $mode: $line"
      }
    }
  }
  if {![info exists ::scene_names]} {
    set ::scene_names {}
    foreach mode $::timing_modes {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
        lappend ::scene_names ${mode}_$corner
      }
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $::timing_modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
}

proc load_stage_scenes {stage} {
  set_thread_count $::thread_count
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
  read_db [stage_file $stage odb]
  read_mode_constraints
  parasitic_rules
  set_dont_use $::dont_use_cells
}

# A stage that times its repairs: one functional session at two corners, or
# every mode's scenes.
proc load_timed_stage {stage} {
  if {[timing_scenes]} {
    load_stage_scenes $stage
  } else {
    load_stage $stage {slow fast}
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

proc repair_electrical {} {
  if {[timing_scenes]} {
    repair_design
  } else {
    repair_design_with_test_nets
  }
}

proc report_scenes {label} {
  if {![info exists ::scene_names]} {
    return
  }
  foreach scene $::scene_names {
    puts [format "%s %-14s setup %7.3f  hold %7.3f" $label $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Sign-off judges slew, capacitance and fanout on the test pins' nets in every
# mode, while the functional constraints hold those pins constant, which
# hides their nets from repair: test_mode alone reaches every clock gate's
# test enable. Repair runs with the constants lifted and sets them again.
proc repair_design_with_test_nets {} {
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $::test_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# Once the tree is built the timer lists the input ports that drive nothing
# as unconstrained endpoints; those are the metadata bits that no rule reads.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set text [string trim [utl::teeStringEnd]]
  set problems {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name] || [string match {\[INFO *} $name]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    lappend problems $line
  }
  if {[llength $problems] > 0} {
    stage_fail "timing checks: [lindex $problems 0] ([llength $problems] lines)"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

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
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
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
    lappend boxes $name $corners
  }
  if {[llength $boxes] != 24} {
    stage_fail "found [expr {[llength $boxes] / 2}] macros, expected 12"
  }
}

# Before legalization the cells sit off the rows, so the grid is checked on
# its own shapes until detailed placement.
proc check_supplies {grid_check} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 5} {
          stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {$open > 5} {
    stage_fail "[expr {$open - 5}] more supply pins are not on a supply net"
  }
  if {$grid_check ne "none"} {
    set options [expr {$grid_check eq "shapes" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net {*}$options} message]} {
        stage_fail "power grid $net: $message"
      }
    }
  }
}

proc report_stage_timing {stage} {
  report_scenes "SCENE $stage"
  puts "TIMING $stage: slow corner, derate [expr {int($::timing_derate * 100)}]%"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 3 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {fanout cap slew}
}

proc finish_stage {stage} {
  file mkdir [file join $::layout_dir $stage]
  if {[llength $::stage_failures] > 0} {
    write_db [stage_file $stage failed.odb]
    error "$stage failed: [llength $::stage_failures] problems, first: [lindex $::stage_failures 0]"
  }
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
  write_db [stage_file $stage odb]
}
