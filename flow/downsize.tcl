# DOWNSIZE: SMALLER CELLS WHERE SETUP ALLOWS
# Release 2.2's fourth stage, on the routed layout without its unneeded hold
# buffers, timed on its extraction (floorplan notes, Release 2.2). The
# repairs of release 2.1 sized cells for the timing of their own layouts;
# the trim and the gates have since moved clock arrivals, and the recover
# stage took hold buffers out, so many logic cells now sit on paths with far
# more setup slack than their drive needs. A combinational cell takes the
# next smaller cell of its family (same function and pins, a lower drive)
# when every path through its output keeps downsize_slack of setup in every
# mode as read; after the swap, every swapped cell whose paths keep less
# than downsize_keep in any mode, or whose output now breaks its slew or
# capacitance limit, takes its old cell back, until none is left. Clock
# cells, spare cells, cells at a port or a macro pin and cells that the
# layout tool must not touch stay as they are. The last stage then repairs
# on the result as before.
source [file join [file dirname [info script]] routed.tcl]

routed_session recover downsize
set block [ord::get_db_block]
set db [ord::get_db]

# FAMILIES
# sg13g2_NAME_DRIVE: the next smaller drive of a master with the same signal
# pins, among the masters that the flow may use.
set family [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base drive] || $name in $dont_use_cells \
        || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set pins [lsort [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]]
    dict lappend family $base [list $drive $name $pins]
  }
}
proc smaller_master {name} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base drive] || ![dict exists $::family $base]} {
    return ""
  }
  set own [lsearch -inline -index 1 [dict get $::family $base] $name]
  if {$own eq ""} {
    return ""
  }
  set best ""
  foreach member [dict get $::family $base] {
    lassign $member size other pins
    if {$size < $drive && $pins eq [lindex $own 2] && ($best eq "" || $size > [lindex $best 0])} {
      set best $member
    }
  }
  return [lindex $best 1]
}

# CANDIDATES
proc output_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend pins [$inst getName]/[[$term getMTerm] getName]
    }
  }
  return $pins
}
proc at_port_or_macro {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}
set candidates {}
set skipped [dict create clock 0 port_or_macro 0 spare 0 dont_touch 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set smaller [smaller_master [$master getName]]
  if {$smaller eq ""} {
    continue
  }
  set name [$inst getName]
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  if {[string match ${spare_prefix}_* $name]} {
    dict incr skipped spare
    continue
  }
  set pins [output_pins $inst]
  if {[llength $pins] != 1} {
    continue
  }
  if {[llength [get_property [get_pins [lindex $pins 0]] clocks]] > 0} {
    dict incr skipped clock
    continue
  }
  if {[at_port_or_macro $inst]} {
    dict incr skipped port_or_macro
    continue
  }
  lappend candidates [list $inst [lindex $pins 0] [$master getName] $smaller]
}
puts "downsize: [llength $candidates] cells with a smaller cell of their family; left as they are: [join [lmap {k v} $skipped {string cat $v " " $k}] {, }]"
if {[llength $candidates] == 0} {
  stage_fail "downsize: no cell to consider"
}

# Worst setup slack at each candidate's output over every mode (the slow
# scene binds); a pin that no path times reads as unbounded.
proc output_slacks {items} {
  set worst [dict create]
  foreach mode $::timing_modes {
    set_mode $mode
    foreach item $items {
      set pin [lindex $item 1]
      set value [get_property [get_pins $pin] slack_max]
      if {![string is double -strict $value] || abs($value) >= 1e6} {
        set value 1e6
      }
      if {![dict exists $worst $pin] || $value < [dict get $worst $pin]} {
        dict set worst $pin $value
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $worst
}

# Electrical: pins of the swapped cells' output nets whose slew, and output
# pins whose capacitance, break a limit in any mode.
proc electrical_violators {} {
  set bad [dict create]
  foreach mode $::timing_modes {
    set_mode $mode
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    foreach line [split [utl::teeStringEnd] "\n"] {
      if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        dict set bad $pin 1
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $bad
}

# A cell whose output no path times keeps its size: the layout's timer
# gives such a net no slew, while sign-off's judges its slew in every mode
# (an inverter of size 1 on a 2.6 mm net of constant test logic read 2.7 ns
# there against the limit of 2.5 ns).
set slack [output_slacks $candidates]
set chosen {}
set untimed 0
foreach item $candidates {
  set value [dict get $slack [lindex $item 1]]
  if {$value >= 1e6} {
    incr untimed
  } elseif {$value >= $downsize_slack} {
    lappend chosen $item
  }
}
puts "downsize: $untimed cells on outputs that no path times keep their size"
set area_before 0
set area_after 0
foreach item $chosen {
  lassign $item inst pin from to
  set area_before [expr {$area_before + [[$db findMaster $from] getWidth] * [[$db findMaster $from] getHeight]}]
  set area_after [expr {$area_after + [[$db findMaster $to] getWidth] * [[$db findMaster $to] getHeight]}]
}
puts [format "downsize: %d cells keep at least %.2f ns of setup in every mode; swapping them saves %.0f um2" \
  [llength $chosen] $downsize_slack [expr {($area_before - $area_after) / 1e6}]]

set before [routed_snapshot]
set electrical_before [electrical_violators]
routed_begin_edits
foreach item $chosen {
  lassign $item inst pin from to
  $inst swapMaster [$db findMaster $to]
}

# Give back, round by round, every swapped cell that now keeps less than
# downsize_keep or drives a new electrical violation.
set kept $chosen
for {set round 1} {$round <= 10} {incr round} {
  set now [output_slacks $kept]
  set bad_pins [electrical_violators]
  set back {}
  set stay {}
  set back_setup 0
  set back_electrical 0
  foreach item $kept {
    lassign $item inst pin from to
    set electrical 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_pin [[$other getInst] getName]/[[$other getMTerm] getName]
        if {[dict exists $bad_pins $other_pin] && ![dict exists $electrical_before $other_pin]} {
          set electrical 1
        }
      }
    }
    if {[dict get $now $pin] < $downsize_keep} {
      lappend back $item
      incr back_setup
    } elseif {$electrical} {
      lappend back $item
      incr back_electrical
    } else {
      lappend stay $item
    }
  }
  puts "downsize: round $round, [llength $back] of [llength $kept] cells take their old cell back ($back_setup under the keep, $back_electrical at a new slew or capacitance violation)"
  if {[llength $back] == 0} {
    break
  }
  foreach item $back {
    lassign $item inst pin from to
    $inst swapMaster [$db findMaster $from]
  }
  set kept $stay
}
if {[llength $back] > 0} {
  stage_fail "downsize: cells still under the keep after ten rounds"
}

set area_before 0
set area_after 0
set by_family [dict create]
foreach item $kept {
  lassign $item inst pin from to
  set area_before [expr {$area_before + [[$db findMaster $from] getWidth] * [[$db findMaster $from] getHeight]}]
  set area_after [expr {$area_after + [[$db findMaster $to] getWidth] * [[$db findMaster $to] getHeight]}]
  dict incr by_family "$from -> $to"
}
puts [format "downsize: %d cells take a smaller cell, %.0f um2 less" [llength $kept] [expr {($area_before - $area_after) / 1e6}]]
foreach {swap count} [lsort -stride 2 -index 1 -integer -decreasing $by_family] {
  puts [format "downsize:   %5d  %s" $count $swap]
}
routed_report "downsize after the swaps"

# BUFFERS THAT THE PATHS NO LONGER NEED
# A buffer that an earlier repair put in (named rebuffer, split, wire or
# max_) goes where its output keeps downsize_slack of setup and 0.2 ns of
# hold in every mode, no buffer beside it on either net goes too, its input net's driver then drives no more than
# buffer_fanout_limit loads within buffer_reach (um, half the perimeter of
# their box), and no port, macro or clock pin is on either net. As with the
# swaps, every removed buffer whose loads then keep less than downsize_keep,
# or that leaves a new slew or capacitance violation, goes back in.
proc worst_pin_slack {pin side} {
  set worst 1e6
  foreach mode $::timing_modes {
    set_mode $mode
    set value [get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set worst [expr {min($worst, $value)}]
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $worst
}
proc input_loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
set dbu [$block getDbUnitsPerMicron]
set buffer_items {}
set chosen_buffers [dict create]
set looked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || ![regexp {^(rebuffer|split|wire|max_)} $name] \
      || [$inst isDoNotTouch]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  if {[llength [get_property [get_pins $name/X] clocks]] > 0 || [at_port_or_macro $inst]} {
    continue
  }
  set in_loads [input_loads $in_net]
  set out_loads [input_loads $out_net]
  if {[llength $in_loads] - 1 + [llength $out_loads] > $buffer_fanout_limit} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$in_net getITerms] $out_loads] {
    if {[$term getInst] eq $inst} {
      continue
    }
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set reach [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$reach > $buffer_reach} {
    continue
  }
  incr looked
  # Two buffers in a row are not both taken out: the one found first goes.
  set neighbour 0
  foreach term [concat [$in_net getITerms] $out_loads] {
    if {[dict exists $chosen_buffers [[$term getInst] getName]]} {
      set neighbour 1
    }
  }
  if {$neighbour || [worst_pin_slack $name/X max] < $downsize_slack || [worst_pin_slack $name/X min] < 0.2} {
    continue
  }
  dict set chosen_buffers $name 1
  lappend buffer_items [list $name [[$inst getMaster] getName] [$inst getLocation] \
    [lmap term $out_loads {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}
puts "downsize: $looked repair buffers with few loads close by, [llength $buffer_items] of them with the slack to go"
set electrical_before [electrical_violators]
set removed_named {}
set gone {}
foreach item $buffer_items {
  set net_name [routed_remove_buffer [$block findInst [lindex $item 0]]]
  if {$net_name ne ""} {
    lappend gone [list {*}$item $net_name]
  }
}
set index 0
for {set round 1} {$round <= 10} {incr round} {
  set bad_pins [electrical_violators]
  set back {}
  set stay {}
  foreach item $gone {
    lassign $item name master location loads net_name
    set worst 1e6
    foreach pin $loads {
      set worst [expr {min($worst, [worst_pin_slack $pin max])}]
    }
    set electrical 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        set pin [[$term getInst] getName]/[[$term getMTerm] getName]
        if {[dict exists $bad_pins $pin] && ![dict exists $electrical_before $pin]} {
          set electrical 1
        }
      }
    }
    if {$worst < $downsize_keep || $electrical} {
      lappend back $item
    } else {
      lappend stay $item
    }
  }
  puts "downsize: round $round, [llength $back] of [llength $gone] removed buffers go back in"
  if {[llength $back] == 0} {
    break
  }
  foreach item $back {
    lassign $item name master location loads net_name
    lassign $location x y
    set new [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name downsize_back_$index -net_name downsize_back_$index]
    incr index
  }
  set gone $stay
}
if {[llength $back] > 0} {
  stage_fail "downsize: removed buffers still under the keep after ten rounds"
}
foreach item $gone {
  lappend removed_named [lindex $item 4]
}
puts "downsize: [llength $gone] repair buffers taken out"
routed_report "downsize after the buffers"
routed_finish $before $removed_named downsize
